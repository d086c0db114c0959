# =====================================================================
# test_host_port.py
# Host port and register bank tests through the RGMII PHY model
# =====================================================================

import functools
import os
import pathlib
import shutil
import struct
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
BUILD = ROOT / "build" / "host" / "unit"

sys.path.insert(0, str(HERE / "host"))
import frames as net  # noqa: E402

SOURCES = [
    ROOT / "rtl" / "host" / "host_port.v",
    ROOT / "rtl" / "host" / "host_receive.v",
    ROOT / "rtl" / "host" / "host_protocol.v",
    ROOT / "rtl" / "host" / "host_transmit.v",
    ROOT / "rtl" / "host" / "host_mdio.v",
    ROOT / "rtl" / "host" / "host_buffer.v",
    ROOT / "rtl" / "host" / "host_crc.v",
    ROOT / "rtl" / "host" / "register_bank.v",
    ROOT / "rtl" / "common" / "counter_sync.v",
    ROOT / "rtl" / "common" / "gray_sync.v",
    ROOT / "rtl" / "common" / "toggle_pulse.v",
    ROOT / "rtl" / "platform" / "clock_reset.v",
    ROOT / "sim" / "primitives" / "IDDRX1F.v",
    ROOT / "sim" / "primitives" / "ODDRX1F.v",
    ROOT / "sim" / "tb" / "tb_rgmii_phy.v",
    HERE / "host" / "tb_host.v",
]

COUNTERS = ("FRAME_COUNT", "FCS_ERROR", "LENGTH_ERROR", "CHECKSUM_ERROR", "REQUEST_ERROR",
            "RECEIVE_OVERFLOW", "EVENT_SENT", "EVENT_DISCARD")

IDLE_GAP = 12
BYTE_NS = 8


# ---------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------

def build():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    for source in SOURCES:
        if not source.exists():
            pytest.fail(f"missing source {source}")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "tb_host.vvp"
    newest = max(s.stat().st_mtime for s in SOURCES)
    if not binary.exists() or binary.stat().st_mtime < newest:
        # built under a name of its own and renamed, so that workers that
        # start together never run a half-written binary
        partial = binary.with_name(f"tb_host.{os.getpid()}.vvp")
        subprocess.run(["iverilog", "-g2012", "-o", str(partial), "-s", "tb_host"]
                       + [str(s) for s in SOURCES], check=True)
        os.replace(partial, binary)
    return binary


class Run:
    def __init__(self):
        self.replies = []
        self.counts = {}
        self.phy_registers = {}
        self.phy_reset = []
        self.soft_resets = []
        self.events_done = []
        self.tx_ends = []
        self.tx_resets = []
        self.frame_starts = []
        self.mdio_writes = None
        self.loads = None

    def register_replies(self):
        return [reply for reply in self.replies if reply.kind == 0x0800 and reply.protocol == 17
                and reply.udp()[0] == net.REG_PORT]


def run(name, steps, cut_frames=False):
    """steps: frames (bytes), or tuples ("frame", bytes, gap, error_index),
    ("wait", ns), ("until", ns), ("reset", domain, ns), ("event", length), ("request", count, address),
    ("loads", on)."""
    binary = build()
    data = bytearray()
    script = []
    for step in steps:
        if isinstance(step, (bytes, bytearray)):
            step = ("frame", step, IDLE_GAP, -1)
        if step[0] == "frame":
            _, frame, gap, error_index = step
            script.append(f"frame {len(data)} {len(frame)} {gap} {error_index}")
            data += frame
        else:
            script.append(" ".join(str(item) if not isinstance(item, int) or item >= 0 else str(item)
                                   for item in step))
    frames_path = BUILD / f"{name}.hex"
    script_path = BUILD / f"{name}.script"
    log_path = BUILD / f"{name}.log"
    frames_path.write_text("".join(f"{value:02x}\n" for value in data) or "00\n")
    script_path.write_text("\n".join(script) + "\n")
    if log_path.exists():
        log_path.unlink()
    result = subprocess.run(["vvp", "-n", str(binary), f"+script={script_path}", f"+frames={frames_path}",
                             f"+log={log_path}"], capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not log_path.exists():
        pytest.fail(f"simulation failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    outcome = Run()
    ended = False
    for line in log_path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "RX":
            reply = net.Reply(bytes.fromhex(fields[3]))
            reply.time = int(fields[1])
            reply.bench_fcs_good = fields[2] == "1"
            outcome.replies.append(reply)
        elif fields[0] == "COUNT":
            outcome.counts[COUNTERS[int(fields[1])]] = int(fields[2])
        elif fields[0] == "PHY_REGISTER":
            outcome.phy_registers[int(fields[1])] = int(fields[2], 16)
        elif fields[0] == "PHY_RESET":
            outcome.phy_reset.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "SOFT_RESET":
            outcome.soft_resets.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "EVENT_DONE":
            outcome.events_done.append(int(fields[1]))
        elif fields[0] == "TX_END":
            outcome.tx_ends.append(int(fields[1]))
        elif fields[0] == "TX_RESET":
            outcome.tx_resets.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "FRAME_START":
            outcome.frame_starts.append(int(fields[1]))
        elif fields[0] == "MDIO_WRITES":
            outcome.mdio_writes = int(fields[1])
        elif fields[0] == "LOADS":
            outcome.loads = (int(fields[1]), int(fields[2]))
        elif fields[0] == "END":
            ended = True
        elif fields[0] == "ERROR":
            pytest.fail(f"bench error: {line}")
        else:
            pytest.fail(f"unparsed log line: {line}")
    if not ended:
        pytest.fail("the bench log has no END line")
    if len(outcome.tx_ends) != len(outcome.replies):
        pytest.fail(f"{len(outcome.tx_ends)} frame ends at the pins for {len(outcome.replies)} frames seen")
    for reply, end in zip(outcome.replies, outcome.tx_ends):
        reply.end = end
    if cut_frames:
        outcome.cut = [reply for reply in outcome.replies if not reply.bench_fcs_good]
        outcome.replies = [reply for reply in outcome.replies if reply.bench_fcs_good]
    for reply in outcome.replies:
        assert reply.bench_fcs_good and reply.fcs_good, "a frame from the board has a bad FCS"
        assert len(reply.data) >= 64, "a frame from the board is shorter than 64 bytes"
    return outcome


def expect_counts(outcome, **expected):
    wanted = {name: 0 for name in COUNTERS}
    wanted.update(expected)
    assert outcome.counts == wanted


def check_reply_addresses(reply):
    assert reply.destination == net.HOST_MAC
    assert reply.source == net.BOARD_MAC
    assert reply.ip_good
    assert reply.ip_source == net.BOARD_IP
    assert reply.ip_destination == net.HOST_IP
    assert reply.ip[0] == 0x45 and reply.ip[6:8] == b"\x40\x00" and reply.ip[8] == 64


# ---------------------------------------------------------------------
# ARP and echo
# ---------------------------------------------------------------------

def test_arp_reply():
    outcome = run("arp", [net.arp_request(), net.arp_request(target_ip=net.OTHER_IP)])
    assert len(outcome.replies) == 1
    reply = outcome.replies[0]
    assert reply.destination == net.HOST_MAC and reply.source == net.BOARD_MAC
    assert reply.kind == 0x0806
    body = reply.data[14:42]
    assert body == struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, net.BOARD_MAC, net.BOARD_IP,
                               net.HOST_MAC, net.HOST_IP)
    assert reply.data[42:60] == bytes(18)
    expect_counts(outcome, FRAME_COUNT=2)


def arp_frame(operation=1, hardware=1, protocol=0x0800, hardware_length=6, protocol_length=4,
              destination=net.BROADCAST):
    """ARP frame to the board in the 6 and 4 byte layout, whatever its length fields say."""
    body = struct.pack(">HHBBH6s4s6s4s", hardware, protocol, hardware_length, protocol_length, operation,
                       net.HOST_MAC, net.HOST_IP, bytes(6), net.BOARD_IP)
    return net.ethernet(destination, net.HOST_MAC, 0x0806, body)


def test_arp_other_frames_ignored():
    frames = [arp_frame(operation=2), arp_frame(operation=3, destination=net.BOARD_MAC), arp_frame(hardware=6),
              arp_frame(protocol=0x86DD), arp_frame(hardware_length=8), arp_frame(protocol_length=16),
              net.arp_request()]
    outcome = run("arp_other", frames)
    assert [reply.kind for reply in outcome.replies] == [0x0806]
    expect_counts(outcome, FRAME_COUNT=7)


def test_arp_reply_from_accepted_address():
    # The ARP request waits behind a write whose last word changes MAC_LOW,
    # so it is answered from the address it was taken under, and a later
    # request from the new one
    new_low = 0x00C0FFEE
    words = [50] * 8 + [500] * 8 + [3] * 8 + [40] * 8 + [0xC0A80110, new_low]
    outcome = run("arp_address_change", [
        net.write_request(1, 0x010, words),
        net.arp_request(),
        ("wait", 8000),
        net.arp_request(),
    ])
    arp = [reply for reply in outcome.replies if reply.kind == 0x0806]
    assert len(arp) == 2
    new_mac = net.BOARD_MAC[:2] + new_low.to_bytes(4, "big")
    for reply, mac in zip(arp, (net.BOARD_MAC, new_mac)):
        assert reply.source == mac
        assert reply.data[22:32] == mac + net.BOARD_IP
    assert outcome.register_replies()[0].register()[:2] == (1, 0x82)


@pytest.mark.parametrize("length", [0, 37, 1472])
def test_icmp_echo(length):
    data = bytes((7 * i + 3) & 0xFF for i in range(length))
    outcome = run(f"echo_{length}", [net.echo_request(0x1234, 0x0042, data)])
    assert len(outcome.replies) == 1
    reply = outcome.replies[0]
    check_reply_addresses(reply)
    assert reply.protocol == 1
    assert reply.body[0:2] == b"\x00\x00"
    assert net.ones_sum(reply.body) == 0xFFFF
    assert reply.body[4:] == struct.pack(">HH", 0x1234, 0x0042) + data
    expect_counts(outcome, FRAME_COUNT=1)


# ---------------------------------------------------------------------
# Register protocol
# ---------------------------------------------------------------------

def test_register_write_then_read():
    words = [40, 41, 42, 0x1FFFF]
    outcome = run("write_read", [
        net.write_request(1, 0x010, words),
        net.read_request(2, 0x010, count=4),
        net.read_request(3, 0x000, count=3),
        net.read_request(4, 0x00E),
        net.read_request(5, 0x030, count=5),
        net.write_request(6, 0x100, [0x3F, 0x20]),
        net.read_request(7, 0x100, count=2),
    ])
    replies = outcome.register_replies()
    assert len(replies) == 7
    for reply in replies:
        check_reply_addresses(reply)
        assert reply.udp()[1] == net.HOST_PORT
        assert reply.udp()[3] == 0
    assert replies[0].register() == (1, 0x82, 4, 0x010, [])
    # SEED_THRESHOLD keeps 13 bits
    assert replies[1].register() == (2, 0x81, 4, 0x010, [40, 41, 42, 0x1FFF])
    assert replies[2].register() == (3, 0x81, 3, 0x000, [0x434C3154, 0, 1])
    assert replies[3].register() == (4, 0x81, 1, 0x00E, [8])
    assert replies[4].register() == (5, 0x81, 5, 0x030, [0xC0A80110, 0xC0A80110, 0x0200, 0, 5002])
    # TIME_OFFSET is signed and read back sign-extended
    assert replies[6].register() == (7, 0x81, 2, 0x100, [0xFFFFFFFF, 0xFFFFFFE0])
    expect_counts(outcome, FRAME_COUNT=7)


def counter_pattern(index):
    return (index << 24) | ((~index & 0xFF) << 16) | ((0x3C ^ index) << 8) | ((0xC3 + index) & 0xFF)


def test_counter_words_of_other_units():
    # The bench gives word i of the 48 its own pattern, in the order link
    # status, late, loss, relay discard, neighbor loss, core, double hit
    outcome = run("counter_words", [
        net.read_request(1, 0x040, count=28),
        net.read_request(2, 0x060, count=10),
        net.read_request(3, 0x070, count=10),
        net.read_request(4, 0x05C),
        net.read_request(5, 0x06A),
        net.read_request(6, 0x07A),
        net.read_request(7, 0x038, count=8),
        net.read_request(8, 0x03F),
        net.read_request(9, 0x058),
    ])
    replies = outcome.register_replies()
    assert len(replies) == 9
    assert replies[0].register() == (1, 0x81, 28, 0x040, [counter_pattern(i) for i in range(28)])
    assert replies[1].register() == (2, 0x81, 10, 0x060, [counter_pattern(28 + i) for i in range(10)])
    assert replies[2].register() == (3, 0x81, 10, 0x070, [counter_pattern(38 + i) for i in range(10)])
    for reply, number, address in zip(replies[3:6], (4, 5, 6), (0x05C, 0x06A, 0x07A)):
        assert reply.register()[:4] == (number, 0xFF, 4, address)
    host_words = replies[6].register()
    assert host_words[:4] == (7, 0x81, 8, 0x038)
    # three error replies have been counted as REQUEST_ERROR by then
    assert 7 <= host_words[4][0] <= 9 and host_words[4][1:] == [0, 0, 0, 3, 0, 0, 0]
    # a single read after a read of other words keeps no enable behind
    assert replies[7].register() == (8, 0x81, 1, 0x03F, [0])
    assert replies[8].register() == (9, 0x81, 1, 0x058, [counter_pattern(24)])


def test_sequence_numbers_in_order():
    numbers = [0, 1, 0xFFFF, 0x8000, 77]
    outcome = run("sequence", [net.read_request(number, 0x007) for number in numbers])
    replies = outcome.register_replies()
    assert [reply.register()[0] for reply in replies] == numbers
    assert all(reply.register()[4] == [16] for reply in replies)


def test_request_errors():
    steps = [
        net.register_request(10, 3, 1, 0x004),                            # code 1, opcode
        net.register_request(11, 1, 0, 0x004),                            # code 2, count
        net.register_request(12, 1, 65, 0x004),                           # code 2, count
        net.register_request(13, 2, 2, 0x004, words=[1]),                 # code 3, length
        net.register_request(14, 1, 4, 0x00D),                            # code 4 at 0x00F
        net.register_request(15, 2, 2, 0x001, words=[1, 2]),              # code 5 at 0x001
        net.register_request(16, 1, 2, 0x035),                            # code 6 at 0x036
        net.register_request(17, 1, 2, 0x7FF),                            # code 4 at 0x800
        net.register_request(18, 1, 1, 0x0000_1_004),                     # code 4, high bits
        net.register_request(19, 1, 1, 0, payload=b"\x00\x13\x01"),       # short, no reply
        net.read_request(20, 0x03C),
    ]
    outcome = run("request_errors", steps)
    replies = [reply.register() for reply in outcome.register_replies()]
    assert replies[:9] == [
        (10, 0xFF, 1, 0x004, []),
        (11, 0xFF, 2, 0x004, []),
        (12, 0xFF, 2, 0x004, []),
        (13, 0xFF, 3, 0x004, []),
        (14, 0xFF, 4, 0x00F, []),
        (15, 0xFF, 5, 0x001, []),
        (16, 0xFF, 6, 0x036, []),
        (17, 0xFF, 4, 0x800, []),
        (18, 0xFF, 4, 0x1004, []),
    ]
    assert replies[9] == (20, 0x81, 1, 0x03C, [10])
    expect_counts(outcome, FRAME_COUNT=11, REQUEST_ERROR=10)


def test_malformed_frames_counted():
    good = net.read_request(1, 0x000)
    bad_fcs = net.read_request(2, 0x000, good_fcs=False)
    short = net.ethernet(net.BOARD_MAC, net.HOST_MAC, 0x0800, bytes(30), pad=False)
    long_frame = net.ethernet(net.BOARD_MAC, net.HOST_MAC, 0x0900, bytes(1510))
    payload = net.register_payload(3, 1, 1, 0)
    bad_ip = net.ethernet(net.BOARD_MAC, net.HOST_MAC, 0x0800,
                          net.ipv4(net.HOST_IP, net.BOARD_IP, 17,
                                   net.udp(net.HOST_IP, net.BOARD_IP, 6000, 5000, payload), bad_checksum=True))
    bad_udp = net.ethernet(net.BOARD_MAC, net.HOST_MAC, 0x0800,
                           net.ipv4(net.HOST_IP, net.BOARD_IP, 17,
                                    net.udp(net.HOST_IP, net.BOARD_IP, 6000, 5000, payload,
                                            with_checksum=True, bad_checksum=True)))
    good_udp = net.read_request(4, 0x000, with_checksum=True)
    bad_total = net.ethernet(net.BOARD_MAC, net.HOST_MAC, 0x0800,
                             net.ipv4(net.HOST_IP, net.BOARD_IP, 17,
                                      net.udp(net.HOST_IP, net.BOARD_IP, 6000, 5000, payload), total=200))
    bad_udp_length = net.ethernet(net.BOARD_MAC, net.HOST_MAC, 0x0800,
                                  net.ipv4(net.HOST_IP, net.BOARD_IP, 17,
                                           net.udp(net.HOST_IP, net.BOARD_IP, 6000, 5000, payload, length=30)))
    bad_icmp = net.echo_request(1, 1, b"abc", bad_checksum=True) if False else net.ethernet(
        net.BOARD_MAC, net.HOST_MAC, 0x0800,
        net.ipv4(net.HOST_IP, net.BOARD_IP, 1, net.icmp_echo(1, 1, b"abcd", bad_checksum=True)))
    wrong_port = net.read_request(5, 0x000, port=5003)
    other_mac = net.read_request(6, 0x000)
    other_mac = net.ethernet(net.OTHER_MAC, net.HOST_MAC, 0x0800, other_mac[14:-4])
    fragment = net.ethernet(net.BOARD_MAC, net.HOST_MAC, 0x0800,
                            net.ipv4(net.HOST_IP, net.BOARD_IP, 17,
                                     net.udp(net.HOST_IP, net.BOARD_IP, 6000, 5000, payload), flags=0x2000))
    steps = [
        good,
        bad_fcs,
        ("frame", good, IDLE_GAP, 30),       # RX_ER inside the frame
        short,
        long_frame,
        bad_ip,
        bad_udp,
        good_udp,
        bad_total,
        bad_udp_length,
        bad_icmp,
        wrong_port,
        other_mac,
        fragment,
        net.read_request(7, 0x000),
    ]
    outcome = run("malformed", steps)
    assert [reply.register()[0] for reply in outcome.register_replies()] == [1, 4, 7]
    assert len(outcome.replies) == 3
    expect_counts(outcome, FRAME_COUNT=11, FCS_ERROR=2, LENGTH_ERROR=4, CHECKSUM_ERROR=3)


def test_back_to_back_requests_at_line_rate():
    count = 12
    steps = [("frame", net.read_request(100 + i, 0x010 + (i % 8)), IDLE_GAP, -1) for i in range(count)]
    steps += [("frame", net.arp_request(), IDLE_GAP, -1), ("frame", net.echo_request(9, 9, b"xyz"), IDLE_GAP, -1)]
    outcome = run("back_to_back", steps)
    replies = outcome.replies
    assert len(replies) == count + 2
    assert [reply.register()[0] for reply in replies[:count]] == [100 + i for i in range(count)]
    assert all(reply.register()[4] == [50] for reply in replies[:count])
    assert replies[count].kind == 0x0806
    assert replies[count + 1].protocol == 1
    # every reply frame starts at least 12 byte times plus preamble after the previous one
    for previous, reply in zip(replies, replies[1:]):
        assert reply.time - previous.time >= (len(reply.data) + 8 + 12) * BYTE_NS
    expect_counts(outcome, FRAME_COUNT=count + 2)


def test_request_from_phy_model_task():
    outcome = run("phy_task", [("request", 3, 0x000)])
    replies = outcome.register_replies()
    assert len(replies) == 1
    assert replies[0].register() == (0x7777, 0x81, 3, 0x000, [0x434C3154, 0, 1])


# ---------------------------------------------------------------------
# MDIO and PHY reset
# ---------------------------------------------------------------------

def mdio_command(write, phy, register, data=0):
    return (int(write) << 26) | (phy << 21) | (register << 16) | data


def test_mdio_write_and_read():
    steps = [
        net.write_request(1, 0x036, [mdio_command(True, 1, 4, 0x1234)]),
        net.read_request(2, 0x037),
        net.write_request(3, 0x036, [mdio_command(False, 1, 2)]),   # ignored, port busy
        ("wait", 40000),
        net.write_request(4, 0x036, [mdio_command(False, 1, 4)]),
        ("wait", 40000),
        net.read_request(5, 0x037),
        net.write_request(6, 0x036, [mdio_command(False, 1, 7)]),
        ("wait", 40000),
        net.read_request(7, 0x037),
        net.write_request(8, 0x036, [mdio_command(True, 2, 9, 0xBEEF)]),   # other PHY address
        ("wait", 40000),
    ]
    outcome = run("mdio", steps)
    replies = [reply.register() for reply in outcome.register_replies()]
    assert replies[1][4][0] >> 31 == 1
    assert replies[4][4] == [0x1234]
    assert replies[6][4] == [0xA507]
    assert outcome.phy_registers[4] == 0x1234
    assert outcome.phy_registers[9] == 0xA509
    assert outcome.mdio_writes == 1


def test_phy_reset():
    steps = [
        ("wait", 2000),
        net.write_request(1, 0x035, [1]),
        ("wait", 2000),
        net.write_request(2, 0x035, [0]),
        net.read_request(3, 0x035),
    ]
    outcome = run("phy_reset", steps)
    levels = [level for _, level in outcome.phy_reset]
    assert levels == [0, 1, 0, 1]
    # held low from power-up for the power-up count (200 control cycles here)
    assert outcome.phy_reset[1][0] >= 200 * 16
    assert outcome.register_replies()[-1].register()[4] == [0]


# ---------------------------------------------------------------------
# Events and the learnt host address
# ---------------------------------------------------------------------

def test_events_to_learnt_host():
    host_ip = int.from_bytes(net.HOST_IP, "big")
    steps = [
        ("event", 20),
        ("wait", 3000),
        net.write_request(1, 0x033, [host_ip]),
        net.write_request(2, 0x034, [6001]),
        ("wait", 3000),
        net.read_request(3, 0x000),
        ("wait", 3000),
        ("event", 100),
        ("wait", 5000),
        ("event", 3),
        ("wait", 5000),
    ]
    outcome = run("events", steps)
    events = [reply for reply in outcome.replies if reply.kind == 0x0800 and reply.protocol == 17
              and reply.udp()[0] == net.EVENT_PORT]
    assert len(events) == 2
    for event, length in zip(events, (100, 3)):
        check_reply_addresses(event)
        source, destination, udp_length, value, payload = event.udp()
        assert (destination, udp_length, value) == (6001, 8 + length, 0)
        assert payload == bytes(range(length))
    assert len(outcome.events_done) == 3
    expect_counts(outcome, FRAME_COUNT=3, EVENT_SENT=2, EVENT_DISCARD=1)


# ---------------------------------------------------------------------
# Address changes during a received frame
# ---------------------------------------------------------------------

# IP_ADDRESS and HOST_IP_ADDRESS take turns between two values that differ
# in every byte, so that a frame checked partly against each matches neither
BOARD_ADDRESSES = (net.BOARD_IP, bytes([10, 20, 30, 40]))
HOST_ADDRESSES = (net.HOST_IP, bytes([10, 20, 30, 50]))

# A write request of one word with its preamble and the idle gap after it
WRITE_SPAN = (64 + 8 + IDLE_GAP) * BYTE_NS

# Probe starts after the start of the write request, in ns
COARSE_STARTS = list(range(WRITE_SPAN, WRITE_SPAN + 40 * 64, 64))
FINE_STEP = BYTE_NS

FIRST_CYCLE = 6400
CYCLES_PER_RUN = 24

# Echo requests of 128 bytes, so that their end lies 64 bytes after that of
# a 64-byte ARP request
ECHO_PROBE_DATA = bytes(82)

# Event lengths in bytes
PROBE_EVENT = 20
CONTROL_EVENT = 30


def probe_mac(index):
    return bytes.fromhex("0200000001") + bytes([index])


def dotted(address):
    return ".".join(str(value) for value in address)


def cycle_period(cycles, tail):
    """Cycle length that keeps every clock on the same phase at each start."""
    longest = max(offset for _, _, offset in cycles) + tail
    return -(-longest // 64) * 64


def run_cycles(name, cycles, period, cycle_steps, judge, prefix=()):
    """Runs the cycles (kind, side, probe start) CYCLES_PER_RUN to a
    simulation, the simulations side by side, and returns judge's verdict
    on every cycle. The second frame of each cycle is its probe."""
    build()
    chunks = [cycles[first:first + CYCLES_PER_RUN] for first in range(0, len(cycles), CYCLES_PER_RUN)]

    def one_run(number):
        chunk = chunks[number]
        steps = list(prefix)
        firsts = []
        frames = sum(isinstance(step, bytes) for step in steps)
        for index, cycle in enumerate(chunk):
            firsts.append(frames)
            added = cycle_steps(index, cycle, FIRST_CYCLE + index * period)
            frames += sum(isinstance(step, bytes) for step in added)
            steps += added
        steps.append(("wait", period))
        outcome = run(f"{name}_{number}", steps)

        assert len(outcome.frame_starts) == frames, f"{len(outcome.frame_starts)} frame starts for {frames} frames"
        for first, (_, _, offset) in zip(firsts, chunk):
            start = outcome.frame_starts[first + 1] - outcome.frame_starts[first]
            assert start == offset, f"a probe aimed at +{offset} ns started at +{start} ns"
        assert outcome.counts["FRAME_COUNT"] == frames
        for counter in ("FCS_ERROR", "LENGTH_ERROR", "CHECKSUM_ERROR", "REQUEST_ERROR", "RECEIVE_OVERFLOW"):
            assert outcome.counts[counter] == 0, f"{counter} counted {outcome.counts[counter]}"
        events = [frame for frame in outcome.replies if frame.kind == 0x0800 and frame.protocol == 17
                  and frame.udp()[0] == net.EVENT_PORT]
        assert (outcome.counts["EVENT_SENT"], outcome.counts["EVENT_DISCARD"]) == \
            (len(events), len(outcome.events_done) - len(events))
        return [judge(outcome, index, cycle, FIRST_CYCLE + index * period, period)
                for index, cycle in enumerate(chunk)]

    with ThreadPoolExecutor(max_workers=len(chunks)) as pool:
        verdicts = list(pool.map(one_run, range(len(chunks))))
    return {cycle: verdict for chunk, chunk_verdicts in zip(chunks, verdicts)
            for cycle, verdict in zip(chunk, chunk_verdicts)}


def describe(outcomes, names):
    """Runs of starts with one outcome, such as 'old from +672 to +1376 ns'."""
    runs = []
    for offset in sorted(outcomes):
        if runs and runs[-1][0] == outcomes[offset]:
            runs[-1][2] = offset
        else:
            runs.append([outcomes[offset], offset, offset])
    return ", ".join(f"{names.get(outcome, outcome)} from +{first} to +{last} ns" for outcome, first, last in runs)


OLD_OR_NEW = {True: "old", False: "new"}


def last_old_start(outcomes, what):
    """The last start treated as before the change. The sweep must show the
    old treatment first, then the new one, and change over once."""
    offsets = sorted(outcomes)
    changes = sum(outcomes[a] != outcomes[b] for a, b in zip(offsets, offsets[1:]))
    assert outcomes[offsets[0]] and not outcomes[offsets[-1]] and changes == 1, \
        f"{what}, by start after the write request: {describe(outcomes, OLD_OR_NEW)}"
    return max(offset for offset in offsets if outcomes[offset])


def cycle_addresses(values, index, side):
    """The address before and after the change of a cycle, and the one of its probe."""
    old, new = values[index % 2], values[1 - index % 2]
    return old, new, old if side == "old" else new


def fine_starts(last, before, after):
    return [offset for offset in range(last - before, last + after + 1, FINE_STEP) if offset >= WRITE_SPAN]


# ---------------------------------------------------------------------
# IP_ADDRESS change
# ---------------------------------------------------------------------

def address_cycle(index, cycle, time):
    kind, side, offset = cycle
    old, new, target = cycle_addresses(BOARD_ADDRESSES, index, side)
    if kind == "arp":
        probe = net.arp_request(sender_mac=probe_mac(index), target_ip=target)
    else:
        probe = net.echo_request(0x1234, index, ECHO_PROBE_DATA, board_ip=target, source_mac=probe_mac(index))
    return [("until", time), net.write_request(index, 0x030, [int.from_bytes(new, "big")], board_ip=old),
            ("until", time + offset), probe]


def address_judge(outcome, index, cycle, time, period):
    """Whether the probe was answered, and when the write reply ended."""
    kind, side, _ = cycle
    target = cycle_addresses(BOARD_ADDRESSES, index, side)[2]
    writes = [reply for reply in outcome.register_replies() if reply.register()[0] == index]
    assert [reply.register()[:2] for reply in writes] == [(index, 0x82)]
    if kind == "arp":
        answers = [reply for reply in outcome.replies
                   if reply.kind == 0x0806 and reply.data[32:38] == probe_mac(index)]
        for reply in answers:
            assert reply.data[28:32] == target, f"ARP reply from {dotted(reply.data[28:32])}"
    else:
        answers = [reply for reply in echo_replies(outcome, index) if reply.destination == probe_mac(index)]
        for reply in answers:
            assert reply.ip_source == target, f"echo reply from {dotted(reply.ip_source)}"
    assert len(answers) <= 1, f"{len(answers)} answers to one probe"
    return bool(answers), writes[0].time - time


def test_ip_address_change_during_frame():
    """A frame that starts before an IP_ADDRESS change takes effect in the
    receive domain is checked against the old address, a later one against
    the new address.

    The change is not visible at the pins, so the test compares two probes
    that the rule treats alike. In every cycle a write request changes
    IP_ADDRESS, and an ARP request for the old address or an echo request
    to it starts a chosen time after the write request. The ARP request is
    64 bytes long and holds the address in bytes 38 to 41, the echo request
    is 128 bytes long and holds it in bytes 30 to 33. Under the rule both
    are answered up to the same last start, within one 8 ns step. A
    receiver that compares each byte with the address current at that byte
    answers the ARP request for 8 bytes less, and one that compares at the
    end of the frame answers the echo request for 64 bytes less. Around
    that start, a probe to the new address must be answered exactly where
    one to the old address is not.

    The test relies on every write taking effect at the same time after its
    request. Each cycle starts on the same phase of every clock with the
    port idle, and the write replies are checked to end at one time after
    their requests. A write is taken to be made before its reply, so the
    last old start must lie within 1 us of the end of the reply."""
    kinds = ("arp", "echo")
    verdicts = {}

    # coarse sweep
    cycles = [(kind, "old", offset) for kind in kinds for offset in COARSE_STARTS]
    verdicts.update(run_cycles("ip_change_coarse", cycles, cycle_period(cycles, 3200), address_cycle,
                               address_judge))
    last = {kind: last_old_start({offset: verdicts[(k, side, offset)][0] for k, side, offset in verdicts
                                  if k == kind}, f"{kind} probes to the old IP_ADDRESS")
            for kind in kinds}

    # 8 ns steps across the change, to either address
    cycles = [(kind, "old", offset) for kind in kinds for offset in fine_starts(last[kind], 0, 56)]
    cycles += [(kind, "new", offset) for kind in kinds for offset in fine_starts(last[kind], 64, 64)]
    verdicts.update(run_cycles("ip_change_fine", cycles, cycle_period(cycles, 3200), address_cycle,
                               address_judge))
    last = {kind: last_old_start({offset: verdicts[(k, side, offset)][0] for k, side, offset in verdicts
                                  if k == kind and side == "old"}, f"{kind} probes to the old IP_ADDRESS")
            for kind in kinds}

    reply_times = {verdict[1] for verdict in verdicts.values()}
    assert max(reply_times) - min(reply_times) <= BYTE_NS, \
        f"write replies ended from +{min(reply_times)} to +{max(reply_times)} ns after their requests"
    assert abs(last["arp"] - last["echo"]) <= FINE_STEP, \
        (f"last start answered under the old IP_ADDRESS: ARP request +{last['arp']} ns, "
         f"echo request +{last['echo']} ns after the write request")
    for kind in kinds:
        new = {offset: not verdicts[(k, side, offset)][0] for k, side, offset in verdicts
               if k == kind and side == "new"}
        wrong = sorted(offset for offset in new if new[offset] != (offset <= last[kind]))
        assert not wrong, \
            (f"{kind} probes to the new IP_ADDRESS, last old start +{last[kind]} ns: {describe(new, OLD_OR_NEW)}")
    assert max(last.values()) < min(reply_times) + 1000, \
        f"the change took effect more than 1 us after the end of the write reply at +{min(reply_times)} ns"


# ---------------------------------------------------------------------
# HOST_IP_ADDRESS change
# ---------------------------------------------------------------------

# Times in a cycle after the end of its last probe, in ns
HOST_EVENT_AFTER = 800
HOST_LEARN_AFTER = 1600
HOST_CONTROL_AFTER = 2800
HOST_TAIL = 4000

# Register read or ARP request of 64 bytes with its preamble
PROBE_SPAN = (64 + 8) * BYTE_NS

EVENT_PLACES = {None: "discarded", "sender": "sent to the sender"}

HOST_PREFIX = [
    net.write_request(200, 0x034, [6001]),
    net.write_request(201, 0x033, [int.from_bytes(HOST_ADDRESSES[0], "big")]),
]


def host_cycle(index, cycle, time, probes_end):
    kind, side, offset = cycle
    old, new, sender = cycle_addresses(HOST_ADDRESSES, index, side)
    if kind == "arp":
        probe = net.arp_request(sender_mac=probe_mac(index), sender_ip=sender)
    else:
        probe = net.read_request(0x100 + index, 0x000, source_mac=probe_mac(index), source_ip=sender)
    return [("until", time), net.write_request(index, 0x033, [int.from_bytes(new, "big")], source_ip=old),
            ("until", time + offset), probe,
            ("until", time + probes_end + HOST_EVENT_AFTER), ("event", PROBE_EVENT),
            ("until", time + probes_end + HOST_LEARN_AFTER), net.read_request(0x200 + index, 0x000, source_ip=new),
            ("until", time + probes_end + HOST_CONTROL_AFTER), ("event", CONTROL_EVENT)]


def host_judge(outcome, index, cycle, time, period):
    """Where the event after the probe went: None when it was discarded,
    "sender" to the probe's source MAC, else the MAC address it went to."""
    new = cycle_addresses(HOST_ADDRESSES, index, "new")[1]
    events = [frame for frame in outcome.replies if frame.kind == 0x0800 and frame.protocol == 17
              and frame.udp()[0] == net.EVENT_PORT and time <= frame.time < time + period]
    lengths = [frame.udp()[2] - 8 for frame in events]
    assert lengths in ([CONTROL_EVENT], [PROBE_EVENT, CONTROL_EVENT]), f"events of {lengths} bytes in one cycle"

    # the second event follows a register read from the new address
    control = events[-1]
    assert (control.destination, control.ip_destination, control.udp()[1]) == (net.HOST_MAC, new, 6001), \
        "the event after a register read from the new HOST_IP_ADDRESS did not reach it"

    if len(events) == 1:
        return None
    if events[0].destination == probe_mac(index):
        return "sender"
    return events[0].destination.hex(":")


def host_runs(name, cycles):
    probes_end = max(offset for _, _, offset in cycles) + PROBE_SPAN
    return run_cycles(name, cycles, cycle_period(cycles, PROBE_SPAN + HOST_TAIL),
                      lambda index, cycle, time: host_cycle(index, cycle, time, probes_end), host_judge,
                      prefix=HOST_PREFIX)


def last_learnt_start(verdicts):
    outcomes = {}
    for (kind, side, offset), where in verdicts.items():
        if side == "new":
            assert where in (None, "sender"), \
                f"the event after a frame from the new host at +{offset} ns went to {where}"
            outcomes[offset] = where is None
    return last_old_start(outcomes, "events after frames from the new HOST_IP_ADDRESS")


def test_host_ip_change_during_frame_from_old_host():
    """A frame from the old host that is received while HOST_IP_ADDRESS
    changes leaves no learnt MAC address in force for the new address.

    In every cycle a write request from the host changes HOST_IP_ADDRESS,
    and a frame from the old address with a source MAC of its own starts a
    chosen time after the write request. The frame is a register read (IPv4
    source in bytes 26 to 29) or an ARP request (sender protocol address in
    bytes 28 to 31). An event that follows must be discarded and counted in
    EVENT_DISCARD. The same sweep with register reads from the new address
    finds the change, because an event goes to the sender of those that
    start after it and is discarded after the others. The old host's frames
    are swept in 8 ns steps from 640 ns before the last start checked
    against the old address to 64 ns after it, so that the change falls
    before, after and on every byte of such a frame. After each event a
    register read from the new address is learnt and a second event must
    reach it, which shows in every cycle that an event is sent once an
    address is learnt."""
    verdicts = {}

    # the change, found with frames from the new host
    cycles = [("ipv4", "new", offset) for offset in COARSE_STARTS]
    verdicts.update(host_runs("host_change_coarse", cycles))
    cycles = [("ipv4", "new", offset) for offset in fine_starts(last_learnt_start(verdicts), 0, 56)]
    verdicts.update(host_runs("host_change_fine", cycles))
    last = last_learnt_start(verdicts)
    assert last - 640 >= WRITE_SPAN, \
        f"the change reaches frames that start +{last} ns after the write request, too soon to sweep one across it"

    # frames from the old host across it
    starts = fine_starts(last, 640, 64)
    cycles = [(kind, "old", offset) for kind in ("ipv4", "arp") for offset in starts]
    verdicts.update(host_runs("host_change_old", cycles))
    sent = []
    for kind, what in (("ipv4", "register reads"), ("arp", "ARP requests")):
        where = {offset: verdicts[(kind, "old", offset)] for offset in starts}
        if any(where.values()):
            sent.append(f"after {what}, " + describe(where, EVENT_PLACES))
    assert not sent, \
        (f"events after frames from the old HOST_IP_ADDRESS, last start checked against the old address "
         f"+{last} ns: " + "; ".join(sent))


# ---------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------

def test_control_reset_drops_waiting_requests():
    steps = [
        ("frame", net.read_request(1, 0x100, count=64), IDLE_GAP, -1),
        ("frame", net.read_request(2, 0x000), IDLE_GAP, -1),
        ("reset", 0, 200),
        ("wait", 216),
        net.read_request(3, 0x000),
        ("wait", 3000),
        net.write_request(4, 0x003, [1 << 9]),
        ("wait", 3000),
        net.read_request(5, 0x000),
    ]
    outcome = run("control_reset", steps)
    numbers = [reply.register()[0] for reply in outcome.register_replies()]
    assert numbers == [3, 5]
    assert outcome.soft_resets and outcome.soft_resets[0][1] == 2


def test_rgmii_tx_reset_resends_whole_frame():
    # the 310-byte reply leaves about 11 us into the script
    steps = [
        net.read_request(1, 0x100, count=64),
        ("wait", 9400),
        ("reset", 2, 100),
        ("wait", 5000),
        net.read_request(2, 0x000),
    ]
    outcome = run("tx_reset", steps, cut_frames=True)
    assert len(outcome.cut) == 1
    numbers = [reply.register()[0] for reply in outcome.register_replies()]
    assert numbers == [1, 2]
    assert len(outcome.replies[0].data) == 310


def test_rgmii_rx_reset_drops_frame_in_flight():
    steps = [
        ("reset", 1, 100),
        ("frame", net.read_request(1, 0x000), IDLE_GAP, -1),
        net.read_request(2, 0x000),
    ]
    outcome = run("rx_reset", steps)
    numbers = [reply.register()[0] for reply in outcome.register_replies()]
    assert numbers == [2]


# ---------------------------------------------------------------------
# Clears
# ---------------------------------------------------------------------

def test_config_and_counter_clear():
    steps = [
        net.write_request(1, 0x010, [99]),
        net.write_request(2, 0x034, [7000]),
        net.read_request(3, 0x000, good_fcs=False),
        net.write_request(4, 0x003, [0x3]),
        ("wait", 20000),
        net.read_request(5, 0x010),
        net.read_request(6, 0x034),
        net.read_request(7, 0x038, count=5),
    ]
    outcome = run("clears", steps)
    replies = [reply.register() for reply in outcome.register_replies()]
    assert [reply[0] for reply in replies] == [1, 2, 4, 5, 6, 7]
    assert replies[3][4] == [50]
    assert replies[4][4] == [5002]
    # FRAME_COUNT holds the three requests after the clear
    assert replies[5][4] == [3, 0, 0, 0, 0]


def test_reads_right_after_config_clear():
    # Loads follow one another as while unsynchronized, and each request
    # follows the one before at line rate, so the reads and a load meet the
    # clear's walk
    outcome = run("clear_then_read", [
        ("loads", 1),
        net.write_request(1, 0x004, [5, 7, 70, 9, 100, 101]),
        net.write_request(2, 0x200, [9] * 4),
        net.write_request(3, 0x003, [0x1]),
        net.read_request(4, 0x004, count=6),
        net.read_request(5, 0x200, count=4),
        net.write_request(6, 0x009, [60]),
        net.read_request(7, 0x009),
        ("wait", 30000),
    ])
    replies = [reply.register() for reply in outcome.register_replies()]
    assert [reply[0] for reply in replies] == [1, 2, 3, 4, 5, 6, 7]
    assert replies[3][4] == [28, 0, 72, 16, 30, 50]
    assert replies[4][4] == [0] * 4
    assert replies[6][4] == [60]
    loads, default_loads = outcome.loads
    assert loads > 10 and 1 <= default_loads <= 2


# ---------------------------------------------------------------------
# Transmit resets at the end of a frame
# ---------------------------------------------------------------------

# Hold starts against the end of the last FCS byte at the pins, in ns
END_AIMS = list(range(-40, 18, 2))

# The reset rises on the second transmit edge after its hold begins and
# cuts a frame up to the edge that registers its last FCS byte, four
# cycles before the end at the pins (specification 8.6.7). A hold that
# starts earlier than this must cut the frame and a later one must leave it
# whole. A hold that starts on the edge itself may do either.
CUT_BOUNDARY = -32

ECHO_DATA = bytes((7 * i + 3) & 0xFF for i in range(400))
ECHO_FRAME = 446
COMMAND_RGMII = 1 << 12


def echo_replies(outcome, sequence):
    return [reply for reply in outcome.replies if reply.kind == 0x0800 and reply.protocol == 1
            and reply.body[6:8] == struct.pack(">H", sequence)]


def event_frames(outcome, length):
    return [reply for reply in outcome.replies if reply.kind == 0x0800 and reply.protocol == 17
            and reply.udp()[0] == net.EVENT_PORT and reply.udp()[2] == 8 + length]


def reset_starts(outcome):
    return [time for time, level in outcome.tx_resets if level == 1]


def check_sent_once(outcome, whole, offset, what):
    """The frame reaches the host whole exactly once, after at most one cut copy of itself."""
    cut = outcome.cut
    assert len(cut) <= 1, f"reset at {offset:+d} ns: {len(cut)} cut frames"
    if cut:
        assert whole and whole[-1].time > cut[0].time, \
            f"reset at {offset:+d} ns: {what} cut after {len(cut[0].data)} bytes and not sent again"
    assert len(whole) == 1, f"reset at {offset:+d} ns: {what} sent whole {len(whole)} times"
    if cut:
        assert whole[0].data.startswith(cut[0].data), f"reset at {offset:+d} ns: the cut frame is not {what}"
    if offset < CUT_BOUNDARY:
        assert cut, f"reset at {offset:+d} ns: {what} was not cut"
    if offset > CUT_BOUNDARY:
        assert not cut, f"reset at {offset:+d} ns: {what} was cut"


def check_echo(reply, sequence, data):
    check_reply_addresses(reply)
    assert net.ones_sum(reply.body) == 0xFFFF
    assert reply.body[4:] == struct.pack(">HH", 0x1234, sequence) + data


# Traffic after the reset
AFTER_RESET = [net.read_request(7, 0x000), net.echo_request(0x1234, 0x0043, b"after the reset")]


def check_after_reset(outcome):
    replies = [reply.register() for reply in outcome.register_replies() if reply.register()[0] == 7]
    assert replies == [(7, 0x81, 1, 0x000, [0x434C3154])]
    replies = echo_replies(outcome, 0x0043)
    assert len(replies) == 1
    check_echo(replies[0], 0x0043, b"after the reset")


@functools.lru_cache(maxsize=None)
def echo_end():
    outcome = run(f"echo_reference_{os.getpid()}", [net.echo_request(0x1234, 0x0042, ECHO_DATA), ("wait", 8000)])
    replies = echo_replies(outcome, 0x0042)
    assert [len(reply.data) for reply in replies] == [ECHO_FRAME]
    return replies[0].end


@pytest.mark.parametrize("aim", END_AIMS)
def test_rgmii_tx_reset_at_reply_end(aim):
    end = echo_end()
    outcome = run(f"reply_end_{aim}", [
        net.echo_request(0x1234, 0x0042, ECHO_DATA),
        ("until", end + aim),
        ("reset", 2, 100),
        ("wait", 6000),
    ] + AFTER_RESET, cut_frames=True)
    assert reset_starts(outcome) == [end + aim]
    whole = echo_replies(outcome, 0x0042)
    check_sent_once(outcome, whole, aim, "the echo reply")
    check_echo(whole[0], 0x0042, ECHO_DATA)
    check_after_reset(outcome)
    expect_counts(outcome, FRAME_COUNT=3)


@functools.lru_cache(maxsize=None)
def command_reset_delay():
    start = 6000
    outcome = run(f"command_reference_{os.getpid()}", [("until", start), net.write_request(9, 0x003, [COMMAND_RGMII]),
                                                   ("wait", 4000)])
    starts = reset_starts(outcome)
    assert len(starts) == 1
    return starts[0] - start


# The COMMAND reset starts on a control clock edge, so each aim lands within
# one control cycle of it
@pytest.mark.parametrize("aim", list(range(-48, 24, 8)))
def test_command_reset_at_reply_end(aim):
    end = echo_end()
    outcome = run(f"command_end_{aim}", [
        net.echo_request(0x1234, 0x0042, ECHO_DATA),
        ("until", end + aim - command_reset_delay()),
        net.write_request(9, 0x003, [COMMAND_RGMII]),
        ("wait", 8000),
    ] + AFTER_RESET, cut_frames=True)
    starts = reset_starts(outcome)
    assert len(starts) == 1
    offset = starts[0] - end
    assert abs(offset - aim) <= 16, f"aimed at {aim:+d} ns, the reset started at {offset:+d} ns"
    whole = echo_replies(outcome, 0x0042)
    check_sent_once(outcome, whole, offset, "the echo reply")
    check_echo(whole[0], 0x0042, ECHO_DATA)
    check_after_reset(outcome)
    expect_counts(outcome, FRAME_COUNT=4)


HOST_ADDRESS = [
    net.write_request(1, 0x033, [int.from_bytes(net.HOST_IP, "big")]),
    net.write_request(2, 0x034, [6001]),
    ("wait", 3000),
    net.read_request(3, 0x000),
    ("wait", 3000),
]

# Event after the swept one
NEXT_EVENT = 40


def check_event(frame, length):
    check_reply_addresses(frame)
    assert frame.udp()[1:] == (6001, 8 + length, 0, bytes(i & 0xFF for i in range(length)))


@functools.lru_cache(maxsize=None)
def event_end(length):
    outcome = run(f"event_reference_{length}_{os.getpid()}", HOST_ADDRESS + [("event", length), ("wait", 6000)])
    frames = event_frames(outcome, length)
    assert [len(frame.data) for frame in frames] == [max(64, 46 + length)]
    return frames[0].end


@pytest.mark.parametrize("length, aim", [(18, aim) for aim in END_AIMS] + [(300, aim) for aim in END_AIMS]
                         + [(300, -1600)])
def test_rgmii_tx_reset_at_event_end(length, aim):
    end = event_end(length)
    outcome = run(f"event_end_{length}_{aim}", HOST_ADDRESS + [
        ("event", length),
        ("until", end + aim),
        ("reset", 2, 100),
        ("wait", 4000),
        ("event", NEXT_EVENT),
        ("wait", 4000),
    ] + AFTER_RESET, cut_frames=True)
    assert reset_starts(outcome) == [end + aim]
    whole = event_frames(outcome, length)
    check_sent_once(outcome, whole, aim, f"the {length}-byte event")
    check_event(whole[0], length)
    following = event_frames(outcome, NEXT_EVENT)
    assert len(following) == 1
    check_event(following[0], NEXT_EVENT)
    check_after_reset(outcome)
    counts = (outcome.counts["EVENT_SENT"], outcome.counts["EVENT_DISCARD"])
    assert counts == (2, 0), \
        f"reset at {aim:+d} ns: EVENT_SENT {counts[0]} and EVENT_DISCARD {counts[1]} for 2 events"


@functools.lru_cache(maxsize=None)
def discard_time():
    outcome = run(f"discard_reference_{os.getpid()}", [("until", 3000), ("event", 20), ("wait", 2000)])
    assert len(outcome.events_done) == 1
    return outcome.events_done[0]


# Aims against the edge on which the source sees the discarded event done
@pytest.mark.parametrize("aim", list(range(-16, 10, 2)))
def test_rgmii_tx_reset_at_event_discard(aim):
    done = discard_time()
    outcome = run(f"event_discard_{aim}", [
        ("until", 3000),
        ("event", 20),
        ("until", done + aim),
        ("reset", 2, 100),
        ("wait", 2000),
    ] + AFTER_RESET)
    assert reset_starts(outcome) == [done + aim]
    assert len(outcome.events_done) == 1
    assert not [reply for reply in outcome.replies if reply.kind == 0x0800 and reply.protocol == 17
                and reply.udp()[0] == net.EVENT_PORT]
    check_after_reset(outcome)
    counts = (outcome.counts["EVENT_SENT"], outcome.counts["EVENT_DISCARD"])
    assert counts == (0, 1), \
        f"reset at {aim:+d} ns: EVENT_SENT {counts[0]} and EVENT_DISCARD {counts[1]} for 1 event"
