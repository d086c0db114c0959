# ======================================================================
# host.py  Host port frames, ARP, echo and register protocol
# ======================================================================

from dataclasses import dataclass, field
import math

from .registers import CONFIG_BY_NAME, STATUS_REGISTERS, field_value
from .timing import CONTROL_RELEASE_NS, HOST_RECORD_NS, RGMII_RX_RELEASE_NS, to_time

REG_PORT = 5000
EVENT_PORT = 5001
BROADCAST = b"\xff" * 6
MINIMUM_FRAME = 64
MAXIMUM_FRAME = 1518
NETWORK_DELAY_NS = 1000
COUNTER_AGE_NS = 1000
MDIO_TRANSACTION_NS = 64 * 32 * 16
BYTE_NS = 8
PREAMBLE_BYTES = 8

ERROR_OPCODE = 1
ERROR_COUNT = 2
ERROR_LENGTH = 3
ERROR_UNMAPPED = 4
ERROR_READ_ONLY = 5
ERROR_WRITE_ONLY = 6

MONITOR_FIRST = 0x400
MONITOR_LAST = 0x7FF

HOST_COUNTERS = ("FRAME_COUNT", "FCS_ERROR", "LENGTH_ERROR", "CHECKSUM_ERROR", "REQUEST_ERROR",
                 "RECEIVE_OVERFLOW", "EVENT_SENT", "EVENT_DISCARD")


# ----------------------------------------------------------------------
# Checksums
# ----------------------------------------------------------------------

def crc32(data):
    """Ethernet CRC-32, reflected, initial and final inversion."""
    value = 0xFFFFFFFF
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = (value >> 1) ^ (0xEDB88320 if value & 1 else 0)
    return value ^ 0xFFFFFFFF


def ones_complement_sum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = 0
    for position in range(0, len(data), 2):
        total += (data[position] << 8) | data[position + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return total


def internet_checksum(data):
    return ~ones_complement_sum(data) & 0xFFFF


def udp_checksum(source_ip, destination_ip, datagram):
    pseudo = source_ip + destination_ip + bytes([0, 17]) + len(datagram).to_bytes(2, "big")
    value = internet_checksum(pseudo + datagram)
    return value or 0xFFFF


# ----------------------------------------------------------------------
# Frame builders
# ----------------------------------------------------------------------

def ethernet_frame(destination, source, ethertype, body):
    """Frame from destination address through FCS, padded to 60 bytes before the FCS."""
    frame = bytes(destination) + bytes(source) + ethertype.to_bytes(2, "big") + bytes(body)
    frame += bytes(max(0, 60 - len(frame)))
    return frame + crc32(frame).to_bytes(4, "little")


def ipv4_packet(source_ip, destination_ip, protocol, payload, identification=0, flags=0x4000, ttl=64):
    header = bytearray(20)
    header[0] = 0x45
    header[2:4] = (20 + len(payload)).to_bytes(2, "big")
    header[4:6] = identification.to_bytes(2, "big")
    header[6:8] = flags.to_bytes(2, "big")
    header[8] = ttl
    header[9] = protocol
    header[12:16] = source_ip
    header[16:20] = destination_ip
    header[10:12] = internet_checksum(bytes(header)).to_bytes(2, "big")
    return bytes(header) + bytes(payload)


def udp_datagram(source_port, destination_port, payload, checksum=0):
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
            + (8 + len(payload)).to_bytes(2, "big") + checksum.to_bytes(2, "big") + bytes(payload))


def udp_frame(destination_mac, source_mac, source_ip, destination_ip, source_port, destination_port,
              payload, with_checksum=False):
    datagram = udp_datagram(source_port, destination_port, payload)
    if with_checksum:
        datagram = udp_datagram(source_port, destination_port, payload,
                                udp_checksum(source_ip, destination_ip, datagram))
    return ethernet_frame(destination_mac, source_mac, 0x0800,
                          ipv4_packet(source_ip, destination_ip, 17, datagram))


def icmp_echo(kind, identifier, sequence, data):
    message = bytes([kind, 0, 0, 0]) + identifier.to_bytes(2, "big") + sequence.to_bytes(2, "big") + bytes(data)
    checksum = internet_checksum(message)
    return message[:2] + checksum.to_bytes(2, "big") + message[4:]


def arp_message(operation, sender_mac, sender_ip, target_mac, target_ip):
    return (bytes([0, 1, 8, 0, 6, 4]) + operation.to_bytes(2, "big") + bytes(sender_mac) + bytes(sender_ip)
            + bytes(target_mac) + bytes(target_ip))


def register_payload(sequence, opcode, count, address, data=()):
    payload = sequence.to_bytes(2, "big") + bytes([opcode & 0xFF, count & 0xFF]) + address.to_bytes(4, "big")
    for value in data:
        payload += (value & 0xFFFFFFFF).to_bytes(4, "big")
    return payload


def mac_bytes(high, low):
    return ((high & 0xFFFF) << 32 | (low & 0xFFFFFFFF)).to_bytes(6, "big")


def ip_bytes(value):
    return (value & 0xFFFFFFFF).to_bytes(4, "big")


# ----------------------------------------------------------------------
# Register map seen by the protocol
# ----------------------------------------------------------------------

WRITE_ONLY = {"COMMAND", "MDIO_COMMAND"}


def register_at(address):
    """(name, index, type) of a word address, or None if unmapped."""
    if MONITOR_FIRST <= address <= MONITOR_LAST:
        return ("MONITOR", address - MONITOR_FIRST, "RW")
    for register in CONFIG_BY_NAME.values():
        if register.address <= address < register.address + register.count:
            return (register.name, address - register.address, "C")
    for name, (base, count) in STATUS_REGISTERS.items():
        if base <= address < base + count:
            return (name, address - base, "W" if name in WRITE_ONLY else "R")
    return None


def check_request(payload):
    """Error (code, address) of a register request, or None if it is good."""
    opcode, count = payload[2], payload[3]
    address = int.from_bytes(payload[4:8], "big")
    if opcode not in (1, 2):
        return ERROR_OPCODE, address
    if not 1 <= count <= 64:
        return ERROR_COUNT, address
    if len(payload) != (8 if opcode == 1 else 8 + 4 * count):
        return ERROR_LENGTH, address
    for word in range(count):
        target = address + word
        entry = register_at(target)
        if entry is None:
            return ERROR_UNMAPPED, target
        kind = entry[2]
        if opcode == 2 and kind == "R":
            return ERROR_READ_ONLY, target
        if opcode == 1 and kind == "W":
            return ERROR_WRITE_ONLY, target
    return None


# ----------------------------------------------------------------------
# Receive side
# ----------------------------------------------------------------------

@dataclass
class Network:
    ip: bytes
    mac: bytes
    host_ip: bytes


def network_at(registers, time):
    raw = registers.raw
    return Network(ip=ip_bytes(raw("IP_ADDRESS", 0, time)),
                   mac=mac_bytes(raw("MAC_HIGH", 0, time), raw("MAC_LOW", 0, time)),
                   host_ip=ip_bytes(raw("HOST_IP_ADDRESS", 0, time)))


@dataclass
class Received:
    kind: str
    counter: str = None
    learn: bytes = None
    payload: bytes = b""
    frame: bytes = b""
    legal_length: bool = True


def classify(frame, network):
    """What the receiver does with one frame (destination address through FCS)."""
    frame = bytes(frame)
    if len(frame) < 4 or crc32(frame[:-4]) != int.from_bytes(frame[-4:], "little"):
        return Received("error", "FCS_ERROR", legal_length=False)
    if not MINIMUM_FRAME <= len(frame) <= MAXIMUM_FRAME:
        return Received("error", "LENGTH_ERROR", legal_length=False)
    ethertype = int.from_bytes(frame[12:14], "big")
    source = frame[6:12]

    if ethertype == 0x0806:
        learn = source if frame[28:32] == network.host_ip else None
        request = (frame[0:6] in (BROADCAST, network.mac) and frame[14:22] == bytes([0, 1, 8, 0, 6, 4, 0, 1])
                   and frame[38:42] == network.ip)
        return Received("arp" if request else "ignored", learn=learn, frame=frame)

    learn = source if ethertype == 0x0800 and frame[26:30] == network.host_ip else None
    addressed = (ethertype == 0x0800 and frame[0:6] == network.mac and frame[14] == 0x45
                 and int.from_bytes(frame[20:22], "big") & 0x3FFF == 0 and frame[30:34] == network.ip)
    if not addressed:
        return Received("ignored", learn=learn, frame=frame)

    if ones_complement_sum(frame[14:34]) != 0xFFFF:
        return Received("error", "CHECKSUM_ERROR")
    total = int.from_bytes(frame[16:18], "big")
    protocol = frame[23]
    if total < 28 or total > len(frame) - 18:
        return Received("error", "LENGTH_ERROR")
    packet = frame[34:14 + total]
    if protocol == 17 and int.from_bytes(packet[4:6], "big") != total - 20:
        return Received("error", "LENGTH_ERROR")
    if protocol == 1 and ones_complement_sum(packet) != 0xFFFF:
        return Received("error", "CHECKSUM_ERROR")
    if protocol == 17 and packet[6:8] != b"\x00\x00":
        pseudo = frame[26:34] + bytes([0, 17]) + len(packet).to_bytes(2, "big")
        if ones_complement_sum(pseudo + packet) != 0xFFFF:
            return Received("error", "CHECKSUM_ERROR")

    if protocol == 1 and packet[0] == 8 and packet[1] == 0:
        return Received("echo", learn=learn, payload=packet, frame=frame)
    if protocol == 17 and int.from_bytes(packet[2:4], "big") == REG_PORT:
        return Received("register", learn=learn, payload=packet[8:], frame=frame)
    return Received("ignored", learn=learn, frame=frame)


# ----------------------------------------------------------------------
# Answers
# ----------------------------------------------------------------------

def arp_reply(request, network):
    sender_mac, sender_ip = request[22:28], request[28:32]
    return ethernet_frame(sender_mac, network.mac, 0x0806,
                          arp_message(2, network.mac, request[38:42], sender_mac, sender_ip))


def ip_reply(request, protocol, payload):
    """Reply to the request's source from the addresses the request was taken under."""
    return ethernet_frame(request[6:12], request[0:6], 0x0800,
                          ipv4_packet(request[30:34], request[26:30], protocol, payload))


def echo_reply(request, packet):
    return ip_reply(request, 1, icmp_echo(0, int.from_bytes(packet[4:6], "big"),
                                           int.from_bytes(packet[6:8], "big"), packet[8:]))


def register_reply(request, payload):
    source_port = int.from_bytes(request[34:36], "big")
    return ip_reply(request, 17, udp_datagram(REG_PORT, source_port, payload))


def event_frame(payload, network, host_mac, host_port):
    return udp_frame(host_mac, network.mac, network.ip, network.host_ip, EVENT_PORT, host_port, payload)


# ----------------------------------------------------------------------
# Requests in time order
# ----------------------------------------------------------------------

@dataclass
class Request:
    arrived: object
    received: Received
    network: Network
    error: tuple = None
    accesses: list = field(default_factory=list)
    reply: bool = True


@dataclass
class HostPlan:
    requests: list = field(default_factory=list)
    counter_times: dict = field(default_factory=lambda: {name: [] for name in HOST_COUNTERS})
    learnt: list = field(default_factory=list)
    mdio_writes: list = field(default_factory=list)
    command_writes: list = field(default_factory=list)


def frame_end(start, frame):
    return to_time(start) + BYTE_NS * (PREAMBLE_BYTES + len(frame))


def plan_host(frames, registers, in_reset):
    """Walk the received frames in order, make every register write and
    note each answer. in_reset(domain, start, end) tells whether a reset of
    the domain overlaps the interval."""
    plan = HostPlan()
    for start, frame in sorted(frames, key=lambda item: item[0]):
        end = frame_end(start, frame)
        # A frame is taken only if its preamble starts after the receive reset
        # has ended, three receive clock cycles after its hold
        if in_reset("rgmii_rx", to_time(start) - RGMII_RX_RELEASE_NS, end):
            continue
        network = network_at(registers, to_time(start))
        received = classify(frame, network)
        if received.counter not in ("FCS_ERROR", "LENGTH_ERROR") or received.legal_length:
            plan.counter_times["FRAME_COUNT"].append(end)
        if received.counter is not None:
            plan.counter_times[received.counter].append(end)
            continue
        if received.learn is not None:
            plan.learnt.append((end, received.learn, network.host_ip))
        if received.kind == "ignored":
            continue
        request = Request(arrived=end, received=received, network=network)
        if received.kind == "register":
            # The record reaches the protocol engine HOST_RECORD_NS after the
            # frame ends, and is dropped while the engine is in reset
            record = end + HOST_RECORD_NS
            if in_reset("control", record - CONTROL_RELEASE_NS, record):
                continue
            payload = received.payload
            if len(payload) < 8:
                plan.counter_times["REQUEST_ERROR"].append(end)
                continue
            request.error = check_request(payload)
            if request.error is not None:
                plan.counter_times["REQUEST_ERROR"].append(end)
            else:
                execute(request, registers, plan)
        plan.requests.append(request)
    return plan


def execute(request, registers, plan):
    payload = request.received.payload
    opcode, count = payload[2], payload[3]
    address = int.from_bytes(payload[4:8], "big")
    for word in range(count):
        target = address + word
        name, index, _ = register_at(target)
        if opcode == 1:
            request.accesses.append((target, name, index))
            continue
        value = int.from_bytes(payload[8 + 4 * word:12 + 4 * word], "big")
        request.accesses.append((target, name, index))
        if name == "MONITOR":
            continue
        if name == "MDIO_COMMAND":
            plan.mdio_writes.append(request.arrived)
            continue
        registers.write(request.arrived, name, index if name in CONFIG_BY_NAME or name == "COMMAND" else None,
                        value)
        if name == "COMMAND":
            plan.command_writes.append((request.arrived, value))
        if name == "COMMAND" and value & ((1 << 9) | (1 << 12)):
            request.reply = False
            break


def learnt_mac(plan, registers, time):
    """Host MAC known at a time, or None. A change of HOST_IP_ADDRESS forgets it."""
    current = ip_bytes(registers.raw("HOST_IP_ADDRESS", 0, time))
    times, values = registers.history[("HOST_IP_ADDRESS", 0)]
    forgotten = -math.inf
    for position in range(1, len(times)):
        if times[position] <= time and values[position] != values[position - 1]:
            forgotten = times[position]
    known = None
    for moment, mac, host_ip in plan.learnt:
        if moment <= time and moment > forgotten and host_ip == current:
            known = mac
    return known


def answers(plan, read):
    """Answer frames in order: [(time, frame, don't-care byte offsets)].

    read(address, name, index, time) gives (value, exact)."""
    result = []
    for request in plan.requests:
        received, network = request.received, request.network
        if received.kind == "arp":
            result.append((request.arrived, arp_reply(received.frame, network), []))
        elif received.kind == "echo":
            result.append((request.arrived, echo_reply(received.frame, received.payload), []))
        elif request.error is not None:
            code, address = request.error
            payload = received.payload[0:2] + bytes([0xFF, code]) + address.to_bytes(4, "big")
            result.append((request.arrived, register_reply(received.frame, payload), []))
        elif request.reply:
            payload = bytearray(received.payload[0:8])
            payload[2] |= 0x80
            unknown = []
            if payload[2] == 0x81:
                for target, name, index in request.accesses:
                    value, exact = read(target, name, index, request.arrived)
                    if not exact:
                        unknown.extend(range(len(payload), len(payload) + 4))
                    payload += (value & 0xFFFFFFFF).to_bytes(4, "big")
            # reply payload starts after 14 + 20 + 8 header bytes
            frame = register_reply(received.frame, bytes(payload))
            if unknown:
                unknown = [42 + offset for offset in unknown] + list(range(len(frame) - 4, len(frame)))
            result.append((request.arrived, frame, unknown))
    return result


def config_read(registers, name, index, time):
    register = CONFIG_BY_NAME[name]
    return field_value(register, registers.raw(name, index, time)) & 0xFFFFFFFF
