# =============================================================================
# test_host.py
# Host port requests at the pins
# =============================================================================

from cases import LINK_RELEASE_NS, case
from corrientes_model import Stimulus, host
from run_case import run_case
from test_resets import BOARD_IP, BOARD_MAC, BYTE_NS, GAP_NS, HOST_IP, HOST_MAC, finish_after, read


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


# =============================================================================
# Tests
# =============================================================================

def test_arp_other_frames(simulator):
    """Host port: only ARP requests of the specification's table are answered."""
    outcome = run_case(arp_other_frames(), "host_arp_other_frames", simulator)
    assert outcome.passed, outcome.report
