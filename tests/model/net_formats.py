# =====================================================================
# net_formats.py
# Ethernet, ARP, IPv4, ICMP and UDP packers for the host port tests
# =====================================================================

import struct
import zlib

BOARD_IP = bytes([192, 168, 1, 16])
BOARD_MAC = bytes([0x02, 0x00, 0xC0, 0xA8, 0x01, 0x10])
HOST_IP = bytes([192, 168, 1, 1])
HOST_IP_VALUE = 0xC0A80101
HOST_MAC = bytes([0x02, 0x11, 0x22, 0x33, 0x44, 0x55])
HOST_SOURCE_PORT = 40000
BROADCAST = b"\xff" * 6


def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def frame(destination, source, ethertype, body, pad=True):
    data = destination + source + struct.pack(">H", ethertype) + body
    if pad and len(data) < 60:
        data += bytes(60 - len(data))
    return data + fcs(data)


def checksum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4(source, destination, protocol, payload, flags=0x4000, identification=0, ttl=64, total=None):
    length = 20 + len(payload) if total is None else total
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, length, identification, flags, ttl, protocol, 0,
                         source, destination)
    header = header[:10] + struct.pack(">H", checksum(header)) + header[12:]
    return header + payload


def udp(source_port, destination_port, payload, length=None):
    return struct.pack(">HHHH", source_port, destination_port,
                       8 + len(payload) if length is None else length, 0) + payload


def arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack(">HHBBH", 1, 0x0800, 6, 4, operation) + sender_mac + sender_ip + target_mac + target_ip


def arp_request(target_ip=BOARD_IP, destination=BROADCAST, sender_ip=HOST_IP):
    return frame(destination, HOST_MAC, 0x0806, arp(1, HOST_MAC, sender_ip, bytes(6), target_ip))


def echo(kind, identifier, sequence, data):
    message = struct.pack(">BBHHH", kind, 0, 0, identifier, sequence) + data
    return message[:2] + struct.pack(">H", checksum(message)) + message[4:]


def echo_request(identifier, sequence, data):
    return frame(BOARD_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, BOARD_IP, 1, echo(8, identifier, sequence, data)))


def request_payload(sequence, opcode, count, address, values=()):
    return struct.pack(">HBBI", sequence, opcode, count, address) + b"".join(
        struct.pack(">I", value & 0xFFFFFFFF) for value in values)


def register_frame(payload, destination_ip=BOARD_IP, destination_mac=BOARD_MAC, source_ip=HOST_IP):
    return frame(destination_mac, HOST_MAC, 0x0800,
                 ipv4(source_ip, destination_ip, 17, udp(HOST_SOURCE_PORT, 5000, payload)))


def read_request(sequence, address, count=1):
    return register_frame(request_payload(sequence, 1, count, address))


def write_request(sequence, address, values):
    return register_frame(request_payload(sequence, 2, len(values), address, values))


def reply_frame(protocol, payload):
    """Answer of the board to the host from the board's default addresses."""
    return frame(HOST_MAC, BOARD_MAC, 0x0800, ipv4(BOARD_IP, HOST_IP, protocol, payload))


def register_reply(payload):
    return reply_frame(17, udp(5000, HOST_SOURCE_PORT, payload))


def udp_payload(data):
    """UDP payload of a board frame, after checking every header field and the FCS."""
    assert fcs(data[:-4]) == data[-4:], "FCS"
    assert data[12:14] == b"\x08\x00"
    header = data[14:34]
    assert checksum(header) == 0, "IPv4 header checksum"
    total = struct.unpack(">H", header[2:4])[0]
    assert header[9] == 17
    datagram = data[34:14 + total]
    assert struct.unpack(">H", datagram[4:6])[0] == len(datagram)
    return datagram[8:]


def request_end(start_ns, data):
    """Time at which the last byte of a frame, preamble included, has arrived."""
    return start_ns + 8 * (8 + len(data))
