# =====================================================================
# test_host.py
# Host port: ARP, echo, register protocol and receive errors
# =====================================================================

import functools
import struct

import pytest

from net_formats import (BOARD_IP, BOARD_MAC, BROADCAST, HOST_IP, HOST_MAC, arp, arp_request, echo,
                         echo_request, fcs, frame, ipv4, read_request, register_frame, register_reply,
                         reply_frame, request_end, request_payload, udp, write_request)
from scenario import Scenario

START_NS = 60000
SPACING_NS = 5000

# register addresses of the interface document, section 3
ID, IMAGE, STATUS, COMMAND = 0x000, 0x001, 0x002, 0x003
SEND_WINDOW, WINDOW, LATE_THRESHOLD, CLASS0_MASK = 0x004, 0x007, 0x00A, 0x00B
FRAME_COUNT, FCS_ERROR, LENGTH_ERROR, CHECKSUM_ERROR, REQUEST_ERROR = 0x038, 0x039, 0x03A, 0x03B, 0x03C
LINK_STATUS, TIME_OFFSET = 0x040, 0x100


def bad_fcs(data):
    return data[:-1] + bytes([data[-1] ^ 1])


def with_new_fcs(data):
    return data[:-4] + fcs(data[:-4])


def bad_ip_checksum(data):
    changed = bytearray(data)
    changed[24] ^= 0x01
    return with_new_fcs(bytes(changed))


def short_frame():
    """A register read of 50 bytes before the FCS, not padded to 60."""
    return frame(BOARD_MAC, HOST_MAC, 0x0800,
                 ipv4(HOST_IP, BOARD_IP, 17, udp(40000, 5000, request_payload(1, 1, 1, ID)))[:36], pad=False)


# name: (request frame, expected answer or None, counter that the frame adds to)
def host_cases():
    echo_data = bytes(range(32))
    bad_echo = bytearray(echo_request(7, 3, echo_data))
    bad_echo[40] ^= 0xFF
    long_total = frame(BOARD_MAC, HOST_MAC, 0x0800,
                       ipv4(HOST_IP, BOARD_IP, 17, udp(40000, 5000, request_payload(2, 1, 1, ID)), total=200))
    bad_udp_length = frame(BOARD_MAC, HOST_MAC, 0x0800,
                           ipv4(HOST_IP, BOARD_IP, 17, udp(40000, 5000, request_payload(3, 1, 1, ID), length=20)))
    return {
        # ARP and echo
        "arp_broadcast": (arp_request(), frame(HOST_MAC, BOARD_MAC, 0x0806, arp(2, BOARD_MAC, BOARD_IP,
                                                                               HOST_MAC, HOST_IP)), None),
        "arp_unicast": (arp_request(destination=BOARD_MAC),
                        frame(HOST_MAC, BOARD_MAC, 0x0806, arp(2, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP)), None),
        "arp_other_ip": (arp_request(target_ip=bytes([192, 168, 1, 17])), None, None),
        "echo": (echo_request(7, 3, echo_data), reply_frame(1, echo(0, 7, 3, echo_data)), None),
        "echo_bad_checksum": (with_new_fcs(bytes(bad_echo)), None, "CHECKSUM_ERROR"),

        # good register requests
        "read_id_image": (read_request(10, ID, 2),
                          register_reply(request_payload(10, 0x81, 2, ID, [0x434C3154, 0])), None),
        "read_send_window": (read_request(11, SEND_WINDOW),
                             register_reply(request_payload(11, 0x81, 1, SEND_WINDOW, [20])), None),
        "write_window_late": (write_request(12, WINDOW, [0xFFFFFFE9]),
                              register_reply(request_payload(12, 0x82, 1, WINDOW)), None),
        "write_late": (write_request(13, LATE_THRESHOLD, [0x1FB]),
                       register_reply(request_payload(13, 0x82, 1, LATE_THRESHOLD)), None),
        "read_back": (read_request(14, WINDOW, 4),
                      register_reply(request_payload(14, 0x81, 4, WINDOW, [9, 30, 50, 0xFFFFFFFB])), None),
        "write_offset": (write_request(15, TIME_OFFSET + 255, [0x25]),
                         register_reply(request_payload(15, 0x82, 1, TIME_OFFSET + 255)), None),
        "read_offset": (read_request(16, TIME_OFFSET + 255),
                        register_reply(request_payload(16, 0x81, 1, TIME_OFFSET + 255, [0xFFFFFFE5])), None),

        # register request errors, in the order of their checks
        "opcode": (register_frame(request_payload(20, 3, 1, ID)),
                   register_reply(struct.pack(">HBBI", 20, 0xFF, 1, ID)), "REQUEST_ERROR"),
        "count_zero": (register_frame(request_payload(21, 1, 0, ID)),
                       register_reply(struct.pack(">HBBI", 21, 0xFF, 2, ID)), "REQUEST_ERROR"),
        "count_65": (register_frame(request_payload(22, 1, 65, ID)),
                     register_reply(struct.pack(">HBBI", 22, 0xFF, 2, ID)), "REQUEST_ERROR"),
        "read_with_data": (register_frame(request_payload(23, 1, 1, ID, [5])),
                           register_reply(struct.pack(">HBBI", 23, 0xFF, 3, ID)), "REQUEST_ERROR"),
        "write_short": (register_frame(request_payload(24, 2, 2, WINDOW, [5])),
                        register_reply(struct.pack(">HBBI", 24, 0xFF, 3, WINDOW)), "REQUEST_ERROR"),
        "unmapped_inside": (write_request(25, CLASS0_MASK, [0, 1, 1, 1, 1]),
                            register_reply(struct.pack(">HBBI", 25, 0xFF, 4, 0x00F)), "REQUEST_ERROR"),
        "read_only": (write_request(26, 0x03E, [0, 0, 0]),
                      register_reply(struct.pack(">HBBI", 26, 0xFF, 5, 0x03E)), "REQUEST_ERROR"),
        "unmapped_before_read_only": (write_request(27, 0x06A, [0] * 8),
                                      register_reply(struct.pack(">HBBI", 27, 0xFF, 4, 0x06A)), "REQUEST_ERROR"),
        "write_only": (read_request(28, ID, 4),
                       register_reply(struct.pack(">HBBI", 28, 0xFF, 6, COMMAND)), "REQUEST_ERROR"),
        "past_monitor": (read_request(29, 0x7FF, 2),
                         register_reply(struct.pack(">HBBI", 29, 0xFF, 4, 0x800)), "REQUEST_ERROR"),
        "no_access_after_error": (read_request(30, CLASS0_MASK),
                                  register_reply(request_payload(30, 0x81, 1, CLASS0_MASK, [7])), None),
        "payload_short": (register_frame(struct.pack(">HBBH", 31, 1, 1, 0)), None, "REQUEST_ERROR"),

        # receive errors
        "bad_fcs": (bad_fcs(read_request(40, ID)), None, "FCS_ERROR"),
        "frame_short": (short_frame(), None, "LENGTH_ERROR"),
        "ip_checksum": (bad_ip_checksum(read_request(41, ID)), None, "CHECKSUM_ERROR"),
        "ip_total_long": (long_total, None, "LENGTH_ERROR"),
        "udp_length": (bad_udp_length, None, "LENGTH_ERROR"),
        "other_ip": (register_frame(request_payload(42, 1, 1, ID), destination_ip=bytes([192, 168, 1, 99])),
                     None, None),
        "other_mac": (register_frame(request_payload(43, 1, 1, ID), destination_mac=BROADCAST), None, None),
    }


@functools.lru_cache(maxsize=None)
def host_run():
    scenario = Scenario("host_protocol", SEND_WINDOW=20)
    cases = host_cases()
    starts = {}
    for number, (name, (request, _, _)) in enumerate(cases.items()):
        starts[name] = START_NS + SPACING_NS * number
        scenario.host_frame(starts[name], request)
    counters_ns = START_NS + SPACING_NS * len(cases)
    counter_read = read_request(50, FRAME_COUNT, 5)
    scenario.host_frame(counters_ns, counter_read)
    status_read = read_request(51, STATUS)
    scenario.host_frame(counters_ns + SPACING_NS, status_read)
    result = scenario.run(end_ns=counters_ns + 2 * SPACING_NS)
    return result, cases, starts, (request_end(counters_ns, counter_read),
                                   request_end(counters_ns + SPACING_NS, status_read))


@pytest.mark.parametrize("name", list(host_cases()))
def test_host_answer(name):
    """Sections 9.1 and 9.2: each frame gets exactly the answer worked out by hand, or none."""
    result, cases, starts, _ = host_run()
    request, expected, _ = cases[name]
    answers = result.answers()
    end = request_end(starts[name], request)
    if expected is None:
        assert end not in answers
    else:
        assert answers[end] == (expected, [])


def test_host_counters():
    """Section 9.1: FRAME_COUNT counts good frames, each error is counted once, the first
    in rank, and REQUEST_ERROR counts error replies and short payloads."""
    result, cases, _, (counters_end, _) = host_run()
    counts = {name: sum(1 for _, _, counter in cases.values() if counter == name)
              for name in ("FCS_ERROR", "LENGTH_ERROR", "CHECKSUM_ERROR", "REQUEST_ERROR")}
    assert counts == {"FCS_ERROR": 1, "LENGTH_ERROR": 3, "CHECKSUM_ERROR": 2, "REQUEST_ERROR": 11}

    # the ARP request at the start of the run and every case but the bad
    # FCS and the 54-byte frame; the read does not count itself
    good_frames = 1 + len(cases) - 2
    expected = [good_frames, 1, 3, 2, 11]
    assert result.answers()[counters_end] == (
        register_reply(request_payload(50, 0x81, 5, FRAME_COUNT, expected)), [])


def test_host_status_read():
    """Sections 3.4, 4.5 and 10: STATUS long after lock shows the count, every link and both
    neighbor receivers locked, no flush and no busy."""
    result, _, _, (_, status_end) = host_run()
    assert result.answers()[status_end] == (register_reply(request_payload(51, 0x81, 1, STATUS, [0x3FF01])), [])


# ---------------------------------------------------------------------
# Domain resets and COMMAND writes
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def reset_run():
    scenario = Scenario("host_resets")
    frames = {
        "control_reset": (read_request(60, ID), START_NS),
        "during_control": (read_request(61, ID), START_NS + 500),
        "after_control": (read_request(62, ID), START_NS + 3000),
        "rgmii_cut": (read_request(63, ID), START_NS + 10000 - 200),
        "after_rgmii": (read_request(64, ID), START_NS + 13000),
        "command_reset": (write_request(65, COMMAND, [1 << 9]), START_NS + 20000),
        "later_words": (write_request(66, 0x002 + 1, [1 << 9, 0]), START_NS + 25000),
        "check_words": (read_request(67, CLASS0_MASK), START_NS + 30000),
    }
    scenario.reset(START_NS + 1000, "control", 1000)
    scenario.reset(START_NS + 10000, "rgmii", 1000)
    for request, t_ns in frames.values():
        scenario.host_frame(t_ns, request)
    return scenario.run(end_ns=START_NS + 40000), frames


@pytest.mark.parametrize("name, answered", [("control_reset", True), ("during_control", False),
                                            ("after_control", True), ("rgmii_cut", False),
                                            ("after_rgmii", True), ("command_reset", False),
                                            ("later_words", False), ("check_words", True)])
def test_host_requests_around_resets(name, answered):
    """Sections 8.6, 9.1 and 9.2: a request that arrives in a control reset, or whose frame an
    rgmii reset cuts, is lost; a write that resets the control domain gets no reply."""
    result, frames = reset_run()
    request, t_ns = frames[name]
    assert (request_end(t_ns, request) in result.answers()) == answered


def test_host_command_reset_stops_later_words():
    """Section 9.2: the words after a COMMAND write that resets control are not written."""
    result, frames = reset_run()
    request, t_ns = frames["check_words"]
    assert result.answers()[request_end(t_ns, request)][0] == register_reply(
        request_payload(67, 0x81, 1, CLASS0_MASK, [7]))


# ---------------------------------------------------------------------
# Event destination
# ---------------------------------------------------------------------

HOST_IP_ADDRESS = 0x033
EVENT_SENT = 0x03E
NEW_HOST_IP = bytes([192, 168, 1, 2])


@functools.lru_cache(maxsize=None)
def destination_run():
    """Events before and after a change of HOST_IP_ADDRESS, and after the new host speaks."""
    scenario = Scenario("host_event_destination", TOWER_MAP_PRESCALE=1)
    accepts = [START_NS, START_NS + 20000, START_NS + 40000]
    for t_ns in accepts:
        scenario.accept(t_ns, t_ns // 32 - 70)
    scenario.host_frame(START_NS + 10000, write_request(70, HOST_IP_ADDRESS, [0xC0A80102]))
    scenario.host_frame(START_NS + 30000, arp_request(sender_ip=NEW_HOST_IP))
    counters = read_request(71, EVENT_SENT, 2)
    counters_ns = START_NS + 60000
    scenario.host_frame(counters_ns, counters)
    return scenario.run(end_ns=counters_ns + 5000), request_end(counters_ns, counters)


def test_events_need_a_learnt_host_address():
    """Section 9.1: a change of HOST_IP_ADDRESS forgets the host MAC address, so the event
    after it is discarded and counted, until a frame from the new host address arrives."""
    result, counters_end = destination_run()
    assert [event["accept_number"] for event in result.events()] == [0, 2]
    assert result.answers()[counters_end] == (register_reply(request_payload(71, 0x81, 2, EVENT_SENT, [2, 1])), [])


CUT_ACCEPTS = 3
CUT_RESET_NS = 1000


@functools.lru_cache(maxsize=None)
def event_cut_run(last_byte):
    """Three accepts 2 us apart and, when last_byte is given, an rgmii_tx reset that starts
    last_byte ns before the end of the second event's frame in a run without it."""
    scenario = Scenario("host_event_cut" if last_byte is None else f"host_event_cut_{last_byte}",
                        TOWER_MAP_PRESCALE=1)
    for number in range(CUT_ACCEPTS):
        t_ns = START_NS + 2000 * number
        scenario.accept(t_ns, t_ns // 32 - 70)
    if last_byte is not None:
        done = event_cut_run(None)[0].raw["debug"]["readout"][1]["done"]
        scenario.reset(int(done) - last_byte, "rgmii_tx", CUT_RESET_NS)
    counters = read_request(72, EVENT_SENT, 2)
    counters_ns = START_NS + 30000
    scenario.host_frame(counters_ns, counters)
    return scenario.run(end_ns=counters_ns + 5000), request_end(counters_ns, counters)


@pytest.mark.parametrize("last_byte", [8, 200])
def test_event_cut_by_rgmii_tx_reset(last_byte):
    """Sections 9.1 and 9.3.2: an event whose frame an rgmii_tx reset cuts, in its last byte or
    earlier, is sent again whole after the reset and counted once in EVENT_SENT."""
    whole, _ = event_cut_run(None)
    result, counters_end = event_cut_run(last_byte)
    log = result.raw["debug"]["readout"]
    assert [entry["cuts"] for entry in log] == [0, 1, 0]
    start = int(whole.raw["debug"]["readout"][1]["done"]) - last_byte
    assert log[1]["done"] - log[1]["sent"] > CUT_RESET_NS
    assert log[1]["done"] >= start + CUT_RESET_NS
    assert result.raw["events"] == whole.raw["events"]
    assert [event["accept_number"] for event in result.events()] == list(range(CUT_ACCEPTS))
    assert result.answers()[counters_end] == (
        register_reply(request_payload(72, 0x81, 2, EVENT_SENT, [CUT_ACCEPTS, 0])), [])
