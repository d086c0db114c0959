# =============================================================================
# test_host.py
# Host port requests at the pins
# =============================================================================

from cases import LINK_RELEASE_NS, case, shower
from corrientes_model import Stimulus, host
from corrientes_model.registers import register_address
from run_case import run_case
from test_resets import (BOARD_IP, BOARD_MAC, BYTE_NS, GAP_NS, HOST_IP, HOST_MAC, finish_after, host_frames, read,
                         relock_frame, request)

# Waits for loads while unsynchronized (specification section 10): one load
# for a configuration word, one load and the walk for CONFIG_CLEAR. An idle
# board answers a one-word request within IDLE_ANSWER_NS of its end.
LOAD_NS = 3_200
CLEAR_WALK_NS = 5_312
IDLE_ANSWER_NS = 2_000
CLEAR_ANSWER_NS = LOAD_NS + CLEAR_WALK_NS + IDLE_ANSWER_NS
WRITE_ANSWER_NS = LOAD_NS + IDLE_ANSWER_NS

# A sync is followed by a flush of 134 frames
FLUSH_FRAMES = 134


# =============================================================================
# Stimulus helpers
# =============================================================================

def arp_frame(destination, operation=1, hardware=1, protocol=0x0800, hardware_length=6, protocol_length=4):
    """ARP frame from the host with the board's IP address as target, in the 6 and 4 byte layout
    whatever its length fields say."""
    body = (hardware.to_bytes(2, "big") + protocol.to_bytes(2, "big") + bytes([hardware_length, protocol_length])
            + operation.to_bytes(2, "big") + HOST_MAC + HOST_IP + bytes(6) + BOARD_IP)
    return host.ethernet_frame(destination, HOST_MAC, 0x0806, body)


def send(stimulus, t_ns, frame):
    stimulus.host_frame(t_ns, frame)
    return t_ns + BYTE_NS * (8 + len(frame)) + GAP_NS


def write_words(stimulus, t_ns, sequence, address, values):
    return request(stimulus, t_ns, sequence, 2, address, data=tuple(values))


def request_ends(host_in):
    """Board ns at which each host frame ends at the pins, in order."""
    return [start + BYTE_NS * (8 + len(bytes.fromhex(text))) for start, text in sorted(host_in)]


# =============================================================================
# Cases
# =============================================================================

def arp_other_frames():
    """ARP frames that are not requests: replies, operation 3, other hardware and protocol types and
    lengths, each to MAC_ADDRESS or broadcast with IP_ADDRESS as target, then one request."""
    stimulus = Stimulus("barrel")
    stimulus.set_register("CLASS0_MASK", 0)
    stimulus.sync(256, 8)
    stimulus.reset(0, "link_left", LINK_RELEASE_NS)
    moment = 2000
    frames = [
        arp_frame(BOARD_MAC, operation=2),
        arp_frame(host.BROADCAST, operation=2),
        arp_frame(BOARD_MAC, operation=3),
        arp_frame(BOARD_MAC, hardware=6),
        arp_frame(BOARD_MAC, protocol=0x86DD),
        arp_frame(host.BROADCAST, hardware_length=8),
        arp_frame(BOARD_MAC, protocol_length=16),
        arp_frame(host.BROADCAST),
    ]
    for frame in frames:
        moment = send(stimulus, moment, frame) + 1000
    moment = read(stimulus, moment, 1, "ID")
    return case(finish_after(stimulus, moment // 32, moment), doc=arp_other_frames.__doc__)


CLEARED_VALUES = (5, 7, 70, 9, 100, 101)
CLEAR_NS = 30_000
SYNC_NS = 80_000


def config_clear_unsynchronized():
    """Unsynchronized board: 0x004 to 0x009 written, CONFIG_CLEAR, the same words read at once and
    after the clear's reply, CLASS0_MASK written after it and read; TIME_OFFSET preset to 12, so the
    load of the sync must take the cleared offsets for the mean time of a late shower."""
    stimulus = Stimulus("barrel")
    stimulus.set_register("CLASS0_MASK", 0)
    stimulus.set_register("TIME_OFFSET", 12)

    # The digitizer links stay in reset until the sync, so that no link runs
    # on the written send window and pin offset
    stimulus.reset(0, "link_left", SYNC_NS)

    write_words(stimulus, 1000, 1, register_address("SEND_WINDOW"), CLEARED_VALUES)
    moment = write_words(stimulus, CLEAR_NS, 2, register_address("COMMAND"), (1,))
    moment = read(stimulus, moment, 3, "SEND_WINDOW", count=6)
    moment = read(stimulus, moment + 12_000, 4, "SEND_WINDOW", count=6)
    moment = write_words(stimulus, moment + 4000, 5, register_address("CLASS0_MASK"), (1,))
    moment = read(stimulus, moment, 6, "SEND_WINDOW", count=8)

    frame = SYNC_NS // 32
    stimulus.sync(SYNC_NS, frame)
    lock = relock_frame(stimulus, "link_events", SYNC_NS, SYNC_NS + 60_000) + 40
    shower(stimulus, lock, 6, 6, 450, 20)
    return case(finish_after(stimulus, lock + 1, moment), doc=config_clear_unsynchronized.__doc__)


# =============================================================================
# Tests
# =============================================================================

def test_arp_other_frames(simulator):
    """Host port: only ARP requests of the specification's table are answered."""
    outcome = run_case(arp_other_frames(), "host_arp_other_frames", simulator)
    assert outcome.passed, outcome.report


def test_config_clear_unsynchronized(simulator):
    """Host port: reads after CONFIG_CLEAR return the defaults, the clear and a write after it are
    answered within their bounds, and the next load takes the defaults."""
    built = config_clear_unsynchronized()
    outcome = run_case(built, "host_config_clear_unsynchronized", simulator,
                       neighbor_from_ns=SYNC_NS + 32 * FLUSH_FRAMES)
    problems = [] if outcome.passed else [outcome.report]

    ends = request_ends(built["stimulus"]["host_in"])
    replies = [moment for moment, good in host_frames(outcome, built["bench"]["lead_ns"]) if good]
    if len(replies) != len(ends):
        problems.append(f"{len(replies)} replies to {len(ends)} requests")
    else:
        for number, bound in ((1, CLEAR_ANSWER_NS), (4, WRITE_ANSWER_NS)):
            waited = replies[number] - ends[number]
            if waited > bound:
                problems.append(f"request {number + 1} answered {waited:.0f} ns after it ended, "
                                f"bound {bound} ns")
    assert not problems, "\n".join(problems)
