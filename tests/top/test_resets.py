# =============================================================================
# test_resets.py
# Reset of each clock domain alone at the top level
# =============================================================================

import math
import random

import pytest

from cases import (EDGE_FRAME, FIRST_FRAME, SLOTS_PER_HEADER, SUPERFRAME_NS, case, finish, random_hits,
                   shower, start)
from corrientes_model import BoardRun, host
from corrientes_model.registers import register_address
from corrientes_model.timing import SLOT_NS
from run_case import BenchSettings, compare_host, run_case

BOARD_MAC = bytes.fromhex("0200c0a80110")
BOARD_IP = host.ip_bytes(0xC0A80110)
HOST_MAC = bytes.fromhex("020000000001")
HOST_IP = host.ip_bytes(0xC0A80101)
HOST_PORT = 6000

# Host frame timing on the 125 MHz receive clock, 12 bytes of gap
BYTE_NS = 8
GAP_NS = 12 * BYTE_NS

# The first flush after the first sync holds the neighbor send fault of board
# superframe 5, so superframes are compared from the end of that flush on.
FIRST_FLUSH_END_NS = 32 * (8 + 134)

RESET_NS = 300


# =============================================================================
# Stimulus helpers
# =============================================================================

def request(stimulus, t_ns, sequence, opcode, address, data=(), count=1):
    """Register request over UDP with its preamble at t_ns; returns the next free start."""
    payload = host.register_payload(sequence, opcode, len(data) or count, address, data)
    frame = host.udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, host.REG_PORT, payload)
    stimulus.host_frame(t_ns, frame)
    return t_ns + BYTE_NS * (8 + len(frame)) + GAP_NS


def read(stimulus, t_ns, sequence, name, count=1):
    return request(stimulus, t_ns, sequence, 1, register_address(name, 0), count=count)


def write(stimulus, t_ns, sequence, name, value, index=0):
    return request(stimulus, t_ns, sequence, 2, register_address(name, index), data=(value,))


def frame_ns(t_ns):
    """Start of the next 8 ns receive grid step."""
    return BYTE_NS * math.ceil(t_ns / BYTE_NS)


def requests_every(stimulus, first_ns, count, spacing_ns, sequence=0):
    """Reads of SEND_WINDOW and ID in turn, one every spacing_ns."""
    moment = first_ns
    for number in range(count):
        read(stimulus, moment, sequence + number, "SEND_WINDOW" if number % 2 else "ID")
        moment += spacing_ns
    return moment


def closing_reads(stimulus, t_ns, sequence):
    """Host error counters and a configuration register, read once everything has settled.

    FRAME_COUNT is left out, because the design counts the request that reads
    it and the model does not."""
    moment = read(stimulus, t_ns, sequence, "FCS_ERROR", count=5)
    return read(stimulus, moment, sequence + 1, "SEND_WINDOW")


def finish_after(stimulus, last_frame, host_ns):
    """Run to the release of last_frame, and far enough for the last reply."""
    finish(stimulus, last_frame)
    stimulus.end_ns = max(stimulus.end_ns, host_ns + 3000)
    return stimulus


def relock_frame(stimulus, kind, after_ns, run_ns):
    """Frame of the last relock after after_ns in a model run of the stimulus so far."""
    stimulus.end_ns = run_ns
    events = BoardRun(stimulus.to_dict()).run()["debug"][kind]
    locks = [event["t_ns"] for event in events if event["event"] == "lock" and event["t_ns"] > after_ns]
    assert locks, f"no lock after {after_ns} ns in the model"
    return int(max(locks)) // 32


def traffic(stimulus, seed, first=FIRST_FRAME, frames=50):
    random_hits(stimulus, random.Random(seed), first, frames, 2)


# =============================================================================
# Cases
# =============================================================================

def reset_core():
    """Core reset in mid-traffic, a sync in its first ref cycle after (too early for the command
    receiver), a sync at the first allowed bit, an accept and a shower after the flush."""
    stimulus = start("barrel")
    traffic(stimulus, 61)
    reset_ns = 32 * (FIRST_FRAME + 20) + 20
    stimulus.reset(reset_ns, "core", RESET_NS)
    end = reset_ns + RESET_NS
    stimulus.sync(end, FIRST_FRAME + 21)

    # 64 idle bits after the release of three core cycles and the ignored word
    resync_ns = 4 * math.ceil((end + 24 + 128 + 256) / 4)
    resync = resync_ns // 32 + 2
    stimulus.sync(resync_ns, resync)
    stimulus.accept(resync_ns + 144, resync - 2)
    shower(stimulus, resync + 138, 8, 8, 400, 20)
    last = closing_reads(stimulus, frame_ns(32 * (resync + 136)), 1)
    return case(finish_after(stimulus, resync + 139, last), doc=reset_core.__doc__)


def reset_control():
    """Control reset in mid-traffic with register requests streaming; a request ending in it, an
    accept during it and one 64 ns after, a request reaching the protocol engine in its first cycle."""
    stimulus = start("barrel")
    traffic(stimulus, 62)
    reset_ns = 32 * (FIRST_FRAME + 20) + 8
    length = 3 * RESET_NS
    stimulus.reset(reset_ns, "control", length)
    end = reset_ns + length
    stimulus.accept(reset_ns - 20, FIRST_FRAME + 15)
    stimulus.accept(end - 128 + ACCEPT_FIRST_NS, FIRST_FRAME + 16)

    # Requests up to one ending inside the reset, spaced so that none waits
    # for the protocol engine when the reset starts, and the one after it
    # timed to reach the engine in its first cycle
    request_ns = BYTE_NS * (8 + 64)
    moment = frame_ns(reset_ns + 100 - request_ns)
    requests_every(stimulus, moment - 3 * ENGINE_NS, 4, ENGINE_NS)
    moment = read(stimulus, frame_ns(end + CONTROL_FIRST_NS - request_ns), 10, "SEND_WINDOW")
    moment = requests_every(stimulus, moment, 2, 704, 11)
    last = closing_reads(stimulus, frame_ns(moment + 3000), 20)
    return case(finish_after(stimulus, FIRST_FRAME + 51, last), doc=reset_control.__doc__)


# A request whose frame ends this long after the control reset's hold ends
# reaches the protocol engine in its first cycle out of reset, and an accept
# word that ends this long after it reaches the readout in its first cycle
CONTROL_FIRST_NS = -16
ACCEPT_FIRST_NS = 64

# The protocol engine takes about 1.1 us for a one-word read, and the model
# has no queue in front of it
ENGINE_NS = 1600


def reset_link_left():
    """Digitizer links reset in mid-traffic, a hit in the first slot after, full search, relock
    and a shower after it."""
    stimulus = start("barrel")
    traffic(stimulus, 63)
    reset_ns = 32 * (FIRST_FRAME + 20) + 12
    stimulus.reset(reset_ns, "link_left", RESET_NS)
    slot = math.ceil((reset_ns + RESET_NS) / SLOT_NS)
    slot += 1 if slot % SLOTS_PER_HEADER == 0 else 0
    stimulus.add_hit((5 * slot) // 6, 4, 4, 333, 10, slot=slot)

    relock = relock_frame(stimulus, "link_events", reset_ns, reset_ns + 50000) + 30
    shower(stimulus, relock, 6, 9, 450, 20)
    return case(finish(stimulus, relock + 1), doc=reset_link_left.__doc__)


def reset_link_right():
    """Neighbor links reset in mid-traffic with the halo locked, a halo hit in the first superframe
    after, full search, and a halo hit and edge shower after the relock."""
    stimulus = start("barrel")
    traffic(stimulus, 64, EDGE_FRAME, 50)

    # Mid-superframe at the pins, far from any superframe boundary
    reset_ns = SUPERFRAME_NS * ((32 * (EDGE_FRAME + 40)) // SUPERFRAME_NS) + 80
    stimulus.reset(reset_ns, "link_right", RESET_NS)
    end = reset_ns + RESET_NS
    q = -(-(end - 60) // SUPERFRAME_NS)
    stimulus.neighbor_superframe(0, q, (0, 0, 0, 0, 0), [(3, 250, (5 * (6 * q - 4)) // 6 - 10, 12)])

    frame = relock_frame(stimulus, "neighbor_events", reset_ns, reset_ns + 100000) + 6
    q = -(-(frame + 4) // 5)
    stimulus.neighbor_superframe(0, q, (0,) * 5, [(3, 350, frame, 20)])
    shower(stimulus, frame, 3, 0, 500, 20)
    return case(finish(stimulus, frame + 2), doc=reset_link_right.__doc__)


def reset_rgmii_rx():
    """Receive reset in mid-traffic twice: a request in flight at its start and one whose preamble
    spans its end are dropped; a request starting in the first receive cycle after is answered."""
    stimulus = start("barrel")
    traffic(stimulus, 65)
    first_ns = frame_ns(32 * (FIRST_FRAME + 10))
    moment = requests_every(stimulus, first_ns, 3, 704)

    # Reset 1 starts in the middle of a request and ends in the preamble of
    # the next, so it is longer than a request
    reset_ns = moment + 200
    length = 2 * RESET_NS
    read(stimulus, moment, 3, "ID")
    stimulus.reset(reset_ns, "rgmii_rx", length)
    moment = read(stimulus, reset_ns + length - 16, 4, "SEND_WINDOW")
    moment = requests_every(stimulus, moment + 400, 2, 704, 5)

    # Reset 2, a request at the first receive cycle after it
    reset_ns = frame_ns(moment + 400)
    stimulus.reset(reset_ns, "rgmii_rx", RESET_NS)
    moment = read(stimulus, reset_ns + RESET_NS + 24, 7, "ID")
    moment = requests_every(stimulus, moment, 2, 704, 8)
    last = closing_reads(stimulus, frame_ns(moment + 3000), 20)
    return case(finish_after(stimulus, FIRST_FRAME + 51, last), doc=reset_rgmii_rx.__doc__)


# The first reply after a quiet time leaves the transmit pins this long after
# the preamble of its request starts (simulation of the host port)
TX_REPLY_NS = 1840

# A reply that waits through a transmit reset starts its preamble at the pins
# 72 to 80 ns after the reset's hold ends. The PHY model logs a frame at the
# falling TXC edge of its first idle byte, 6 ns after its last byte ends.
TX_RESEND_NS = 72
TX_RESEND_SPREAD_NS = 8
PHY_END_NS = 6


def reset_rgmii_tx():
    """Transmit reset in the middle of a reply, which waits through it and is sent again whole in
    its first cycle after, followed by the replies queued behind it."""
    stimulus = start("barrel")
    traffic(stimulus, 66)
    cut = frame_ns(32 * (FIRST_FRAME + 10))
    moment = read(stimulus, cut, 0, "ID")
    reset_ns = cut + TX_REPLY_NS + 300
    stimulus.reset(reset_ns, "rgmii_tx", RESET_NS)
    moment = requests_every(stimulus, moment, 3, 704, 1)
    last = closing_reads(stimulus, frame_ns(moment + 3000), 20)
    return case(finish_after(stimulus, FIRST_FRAME + 51, last), doc=reset_rgmii_tx.__doc__)


# An echo request of 400 data bytes (3,632 ns at the pins) that starts on an
# idle port has the last byte of its reply at the pins ECHO_REPLY_NS after its
# preamble starts. A COMMAND write of bit 12 whose preamble starts on a 16 ns
# step stops the frame being sent COMMAND_CUT_NS later, and one that starts
# 8 ns after a step stops it at the same instant. The event of an accept at
# 8,000 ns, or a multiple of 256 ns later, without clusters or hits (a 64-byte
# frame) has its last byte at the pins EVENT_NS after the accept. The event
# time moves with the accept's phase against the readout's blocks of frames.
# All three were measured at the bench's pins.
ECHO_DATA_BYTES = 400
ECHO_REPLY_NS = 11568
COMMAND_CUT_NS = 1760
EVENT_NS = 4016

# COMMAND resets aimed this long before the last byte of a reply or event
# leaves the pins. The transmitter stops on 16 ns steps, so an aim of 16 ns
# cuts the last two FCS bytes and one of 0 ns leaves the frame whole.
REPLY_AIMS_NS = (48, 32, 24, 16, 8, 0, -16)
EVENT_AIMS_NS = (304, 32, 16, 0)

# An aim at least this far ahead of the last byte must cut the frame
CERTAIN_CUT_NS = 32

# Replies are 12.8 us apart, which clears the resend and the receive reset of
# the step before. Events come in groups of three accepts 1,024 ns apart, with
# one reset a group aimed at the second event.
ECHO_STEP_NS = 12_800
ACCEPT_SPACING_NS = 1024
GROUP_NS = 14_336
EVENT_SENT_SEQUENCE = 40


def echo_request(sequence):
    data = bytes((sequence + position) & 0xFF for position in range(ECHO_DATA_BYTES))
    message = host.icmp_echo(8, 0x0C12, sequence, data)
    return host.ethernet_frame(BOARD_MAC, HOST_MAC, 0x0800, host.ipv4_packet(HOST_IP, BOARD_IP, 1, message))


def command_reset_at(stimulus, stop_ns, sequence):
    """COMMAND write of bit 12 timed to stop the frame being sent at stop_ns; returns its start."""
    moment = stop_ns - COMMAND_CUT_NS
    assert moment % 8 == 0, f"COMMAND write at {moment} ns is off the 8 ns receive steps"
    write(stimulus, moment, sequence, "COMMAND", 1 << 12)
    return moment


def command_reset_replies():
    """COMMAND bit 12 writes aimed at the last FCS bytes of 400-byte echo replies, from 48 ns
    before the end of the last byte to 16 ns after it, one reply per aim."""
    stimulus = start("barrel")
    moment = 8000
    writes = []
    for step, aim in enumerate(REPLY_AIMS_NS):
        stimulus.host_frame(moment, echo_request(step))
        writes.append(command_reset_at(stimulus, moment + ECHO_REPLY_NS - aim, 100 + step))
        moment += ECHO_STEP_NS
    last = closing_reads(stimulus, moment, 20)
    built = case(finish_after(stimulus, 10, last), doc=command_reset_replies.__doc__)
    return dict(built, aims=list(zip(writes, REPLY_AIMS_NS)))


def command_reset_events():
    """READOUT_FRAMES 3, TOWER_MAP_PRESCALE 1, twelve accepts in four groups of three, and a
    COMMAND bit 12 write in each group aimed at the second event, mid-frame, 32 and 16 ns before
    its last byte ends, and as it ends; EVENT_SENT read at the end."""
    stimulus = start("endcap", READOUT_FRAMES=3, TOWER_MAP_PRESCALE=1,
                     HOST_IP_ADDRESS=int.from_bytes(HOST_IP, "big"))
    read(stimulus, 1000, 1, "ID")
    first = 8000
    writes = []
    for group, aim in enumerate(EVENT_AIMS_NS):
        base = first + GROUP_NS * group
        for number in range(3):
            moment = base + ACCEPT_SPACING_NS * number
            stimulus.accept(moment, moment // 32 - 4)
        writes.append(command_reset_at(stimulus, base + ACCEPT_SPACING_NS + EVENT_NS - aim, 10 + group))
    moment = read(stimulus, first + GROUP_NS * len(EVENT_AIMS_NS), EVENT_SENT_SEQUENCE, "EVENT_SENT", count=2)
    last = closing_reads(stimulus, moment, 20)
    built = case(finish_after(stimulus, 10, last), doc=command_reset_events.__doc__)
    return dict(built, aims=list(zip(writes, EVENT_AIMS_NS)))


def power_up():
    """Power-up: the monitor's own reset ends first and holds the other domains, a register request
    at board time 0, the first sync and a shower."""
    stimulus = start("barrel")
    moment = read(stimulus, 0, 0, "ID")
    shower(stimulus, FIRST_FRAME, 5, 5, 400, 20)
    last = closing_reads(stimulus, frame_ns(moment + 3000), 1)
    return case(finish_after(stimulus, FIRST_FRAME + 1, last), doc=power_up.__doc__)


CASES = {
    "core": reset_core,
    "control": reset_control,
    "link_left": reset_link_left,
    "link_right": reset_link_right,
    "rgmii_rx": reset_rgmii_rx,
    "rgmii_tx": reset_rgmii_tx,
}


# =============================================================================
# Tests
# =============================================================================

def host_frames(outcome, lead_ns):
    """(board ns at the end, FCS good) of every frame that the PHY model took from the board."""
    frames = []
    for line in (outcome.directory / "host.log").read_text().splitlines():
        _, sim_ps, _, good = line.split()[:4]
        frames.append(((int(sim_ps) - 1000 * lead_ns) / 1000, good == "1"))
    return frames


@pytest.mark.parametrize("domain", tuple(CASES))
def test_reset_alone(simulator, domain):
    """Resets: one clock domain alone in mid-traffic, an access in its first cycle after."""
    built = CASES[domain]()
    outcome = run_case(built, f"resets_{domain}", simulator, neighbor_from_ns=FIRST_FLUSH_END_NS)
    problems = [] if outcome.passed else [outcome.report]

    # The transmit reset must have cut a reply, and the reply must start again
    # seven transmit cycles after the reset ends
    if domain == "rgmii_tx":
        (start_ns, _, length), = [entry for entry in built["stimulus"]["resets"] if entry[1] == "rgmii_tx"]
        frames = host_frames(outcome, built["bench"]["lead_ns"])
        cuts = [moment for moment, good in frames if not good and start_ns <= moment <= start_ns + 100]
        again = [moment for moment, good in frames if good and moment > start_ns]
        if not cuts:
            problems.append("no reply was cut by the rgmii_tx reset")
        first = start_ns + length + TX_RESEND_NS + BYTE_NS * (8 + 64) + PHY_END_NS
        if not again or not first <= again[0] <= first + TX_RESEND_SPREAD_NS:
            problems.append(f"the reply after the rgmii_tx reset ends at {again[:1]} ns, expected {first} to "
                            f"{first + TX_RESEND_SPREAD_NS} ns")
    assert not problems, "\n".join(problems)


def host_log(outcome, lead_ns):
    """(board ns at the end, FCS good, bytes) of every frame that the PHY model took from the board."""
    frames = []
    for line in (outcome.directory / "host.log").read_text().splitlines():
        fields = line.split()
        frames.append(((int(fields[1]) - 1000 * lead_ns) / 1000, fields[3] == "1",
                       bytes.fromhex(fields[4]) if len(fields) > 4 else b""))
    return frames


def sweep_problems(frames, aims, whole_length, what):
    """Each aim at least CERTAIN_CUT_NS ahead must cut its frame, and one aim must cut a frame
    inside its FCS, or the sweep missed the window that it is meant to cover."""
    problems = []
    inside_fcs = False
    for moment, aim in aims:
        stop = moment + COMMAND_CUT_NS
        cuts = [len(frame) for end, good, frame in frames
                if not good and stop - 16 <= end - PHY_END_NS <= stop + 16]
        if aim >= CERTAIN_CUT_NS and not cuts:
            problems.append(f"the COMMAND reset aimed {aim} ns before the end of a {what} cut none")
        inside_fcs |= any(whole_length - 4 < length < whole_length for length in cuts)
    if not inside_fcs:
        problems.append(f"no COMMAND reset cut a {what} inside its FCS, so COMMAND_CUT_NS or the {what} "
                        f"timing no longer match the pins")
    return problems


@pytest.mark.parametrize("kind", ("replies", "events"))
def test_command_reset_tx_cut(simulator, kind):
    """Resets: COMMAND bit 12 writes that cut replies and events as their last FCS bytes leave the
    pins. Every cut reply or event is sent again whole and EVENT_SENT counts each event once."""
    built = command_reset_replies() if kind == "replies" else command_reset_events()
    outcome = run_case(built, f"resets_command_tx_{kind}", simulator, neighbor_from_ns=FIRST_FLUSH_END_NS)
    problems = [] if outcome.passed else [outcome.report]

    frames = host_log(outcome, built["bench"]["lead_ns"])
    if kind == "replies":
        problems += sweep_problems(frames, built["aims"], 42 + ECHO_DATA_BYTES + 4, "reply")
    else:
        problems += sweep_problems(frames, built["aims"], 64, "event")
        whole = {frame[42:46] for _, good, frame in frames
                 if good and int.from_bytes(frame[34:36], "big") == host.EVENT_PORT}
        counts = [frame[50:54] for _, good, frame in frames if good and frame[42:46] ==
                  bytes([0, EVENT_SENT_SEQUENCE, 0x81, 2])]
        if len(counts) != 1:
            problems.append(f"{len(counts)} replies to the EVENT_SENT read")
        elif int.from_bytes(counts[0], "big") != len(whole):
            problems.append(f"EVENT_SENT reads {int.from_bytes(counts[0], 'big')} after {len(whole)} events "
                            f"were sent whole")
    assert not problems, "\n".join(problems)


def test_host_cut_check():
    """Resets: the host frame check takes a cut frame only within the span of a COMMAND reset,
    once a reset, and only when the whole frame follows it."""
    reply = host.udp_frame(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, host.REG_PORT, HOST_PORT, bytes(12))
    other = host.udp_frame(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, host.REG_PORT, HOST_PORT, bytes([1] * 12))
    written = 20_000
    result = {"debug": {"command_writes": {"host": [[written, 1 << 12]], "bench": []}},
              "host_out": [[written - 3000, reply.hex(), []]], "events": []}

    def failures(*frames):
        lines = [(str(1000 * (6000 + moment)), str(len(data)), str(int(good)), data.hex())
                 for moment, good, data in frames]
        return " ".join(compare_host(result, {"resets": []}, {"host.log": {"HF": lines}}, BenchSettings(), []))

    assert failures((written + 1200, False, reply[:50]), (written + 3000, True, reply)) == ""
    assert "outside an rgmii_tx reset" in failures((written + 2200, False, reply[:50]), (written + 4000, True, reply))
    assert "outside an rgmii_tx reset" in failures((written + 1200, False, reply[:50]),
                                                   (written + 1300, False, reply[:50]), (written + 3000, True, reply))
    assert "is not sent again" in failures((written + 1200, False, reply[:50]), (written + 3000, True, other))
    assert "is not sent again" in failures((written + 1200, False, reply[:-2]))


def test_monitor_reset_at_power_up(simulator):
    """Resets: the monitor domain is reset only at power-up. Its reset ends first, every other
    domain leaves reset after it, busy is asserted from the first instant, and the first accesses
    after power-up are taken as the model says."""
    outcome = run_case(power_up(), "resets_monitor", simulator, neighbor_from_ns=FIRST_FLUSH_END_NS)
    problems = [] if outcome.passed else [outcome.report]
    problems += power_up_order(outcome.directory)
    assert not problems, "\n".join(problems)


def power_up_order(directory):
    """Reset releases and busy at power-up, from the bench and busy logs."""
    problems = []
    falls = {}
    for line in (directory / "bench.log").read_text().splitlines():
        if line.startswith("DOMAIN "):
            _, domain, level, sim_ps = line.split()
            if level == "0":
                falls.setdefault(int(domain), int(sim_ps))
    if sorted(falls) != [0, 1, 2, 3, 5, 6, 7]:
        problems.append(f"reset releases seen for domains {sorted(falls)}, expected 0 to 3 and 5 to 7")
    elif any(falls[domain] <= falls[7] for domain in falls if domain != 7):
        problems.append(f"a domain left reset before the monitor domain: {falls}")
    busy = (directory / "busy.log").read_text().splitlines()
    first_low = next((int(line.split()[1]) for line in busy if line.split()[2] == "0"), None)
    if not busy or busy[0].split()[2] != "1" or (first_low is not None and first_low <= falls.get(7, 0)):
        problems.append(f"busy is not held from the first instant through the monitor reset: {busy[:3]}")
    return problems
