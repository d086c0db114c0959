# =====================================================================
# frames.py
# Ethernet, ARP, IPv4, ICMP and UDP frames for the host port bench
# =====================================================================

import struct
import zlib

BOARD_MAC = bytes.fromhex("0200c0a80110")
BOARD_IP = bytes([192, 168, 1, 16])
HOST_MAC = bytes.fromhex("020000000001")
HOST_IP = bytes([192, 168, 1, 1])
OTHER_MAC = bytes.fromhex("020000000099")
OTHER_IP = bytes([192, 168, 1, 99])
BROADCAST = b"\xff" * 6

REG_PORT = 5000
EVENT_PORT = 5001
HOST_PORT = 6000


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

def fcs(data):
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for position in range(0, len(data), 2):
        total += (data[position] << 8) | data[position + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return (~ones_sum(data)) & 0xFFFF


# ---------------------------------------------------------------------
# Builders
# ---------------------------------------------------------------------

def ethernet(destination, source, kind, payload, pad=True, good_fcs=True):
    frame = destination + source + struct.pack(">H", kind) + payload
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    check = fcs(frame)
    if not good_fcs:
        check = bytes([check[0] ^ 0x01]) + check[1:]
    return frame + check


def ipv4(source, destination, protocol, payload, total=None, flags=0x4000, bad_checksum=False,
         version=0x45):
    total = 20 + len(payload) if total is None else total
    header = struct.pack(">BBHHHBBH4s4s", version, 0, total, 0, flags, 64, protocol, 0, source, destination)
    value = checksum(header) ^ (0x0001 if bad_checksum else 0)
    return header[:10] + struct.pack(">H", value) + header[12:] + payload


def udp(source_ip, destination_ip, source_port, destination_port, payload, with_checksum=False,
        bad_checksum=False, length=None):
    length = 8 + len(payload) if length is None else length
    segment = struct.pack(">HHHH", source_port, destination_port, length, 0) + payload
    if with_checksum:
        pseudo = source_ip + destination_ip + struct.pack(">BBH", 0, 17, length)
        value = checksum(pseudo + segment) or 0xFFFF
        if bad_checksum:
            value ^= 0x0100
        segment = segment[:6] + struct.pack(">H", value) + segment[8:]
    return segment


def icmp_echo(identifier, sequence, data, bad_checksum=False):
    message = struct.pack(">BBHHH", 8, 0, 0, identifier, sequence) + data
    value = checksum(message) ^ (0x0001 if bad_checksum else 0)
    return message[:2] + struct.pack(">H", value) + message[4:]


def arp_request(sender_mac=HOST_MAC, sender_ip=HOST_IP, target_ip=BOARD_IP, destination=BROADCAST):
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, sender_mac, sender_ip, bytes(6), target_ip)
    return ethernet(destination, sender_mac, 0x0806, body)


def echo_request(identifier, sequence, data, board_mac=BOARD_MAC, board_ip=BOARD_IP, source_mac=HOST_MAC,
                 source_ip=HOST_IP, **options):
    return ethernet(board_mac, source_mac, 0x0800,
                    ipv4(source_ip, board_ip, 1, icmp_echo(identifier, sequence, data)), **options)


def register_payload(sequence, opcode, count, address, words=()):
    return struct.pack(">HBBI", sequence, opcode, count, address) + b"".join(struct.pack(">I", w) for w in words)


def register_request(sequence, opcode, count, address, words=(), payload=None, port=REG_PORT,
                     source_mac=HOST_MAC, source_ip=HOST_IP, board_ip=BOARD_IP, with_checksum=False, **options):
    payload = register_payload(sequence, opcode, count, address, words) if payload is None else payload
    segment = udp(source_ip, board_ip, HOST_PORT, port, payload, with_checksum=with_checksum)
    return ethernet(BOARD_MAC, source_mac, 0x0800, ipv4(source_ip, board_ip, 17, segment), **options)


def read_request(sequence, address, count=1, **options):
    return register_request(sequence, 1, count, address, **options)


def write_request(sequence, address, words, **options):
    return register_request(sequence, 2, len(words), address, words, **options)


# ---------------------------------------------------------------------
# Parsers
# ---------------------------------------------------------------------

class Reply:
    def __init__(self, data):
        self.data = data
        self.destination = data[0:6]
        self.source = data[6:12]
        self.kind = struct.unpack(">H", data[12:14])[0]
        self.fcs_good = zlib.crc32(data[:-4]) & 0xFFFFFFFF == struct.unpack("<I", data[-4:])[0]
        if self.kind == 0x0800:
            self.ip = data[14:34]
            self.total = struct.unpack(">H", self.ip[2:4])[0]
            self.protocol = self.ip[9]
            self.ip_source = self.ip[12:16]
            self.ip_destination = self.ip[16:20]
            self.ip_good = ones_sum(self.ip) == 0xFFFF
            self.body = data[34:14 + self.total]

    def udp(self):
        source, destination, length, value = struct.unpack(">HHHH", self.body[:8])
        return source, destination, length, value, self.body[8:length]

    def register(self):
        payload = self.udp()[4]
        sequence, opcode, count, address = struct.unpack(">HBBI", payload[:8])
        words = [struct.unpack(">I", payload[8 + 4 * i:12 + 4 * i])[0] for i in range((len(payload) - 8) // 4)]
        return sequence, opcode, count, address, words
