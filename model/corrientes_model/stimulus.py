# ======================================================================
# stimulus.py  Stimulus builder for tests
# ======================================================================

import json

from . import formats, host
from .geometry import geometry_for
from .inputs import DOMAINS, LANE_EVENT_KINDS
from .registers import CONFIG_BY_NAME, STATUS_REGISTERS
from .timing import SLOTS_PER_HEADER, release_time, slot_last, slot_open

# Formats and their inverses, for test writers
from .formats import (header_word, idle_word, pack_command, pack_event_cluster, pack_event_hit,  # noqa: F401
                      pack_hit_word, pack_neighbor_hit, pack_superframe, pack_trigger_word,
                      unpack_command, unpack_event, unpack_event_cluster, unpack_event_hit,
                      unpack_header_word, unpack_hit_word, unpack_neighbor_hit, unpack_superframe,
                      unpack_trigger_word, superframe_check, superframe_check_ok)


def hit_word_for(image, frame, row, column, energy, time):
    """(link, word) that carries one hit."""
    geometry = geometry_for(image)
    if not geometry.is_core(row, column):
        raise ValueError(f"({row}, {column}) is not a tower of the {image} tile")
    if not 1 <= energy <= 8191:
        raise ValueError("energy must be 1 to 8191 MeV")
    if not 0 <= time <= 63:
        raise ValueError("time must be 0 to 63 counts")
    link = geometry.link_of(column)
    index = geometry.index_of(row, column)
    return link, formats.pack_hit_word(link, index, energy, frame % 32, time)


class Stimulus:
    def __init__(self, image, end_ns=None, core_phase=0):
        self.geometry = geometry_for(image)
        self.image = self.geometry.image
        self.end_ns = end_ns
        self.core_phase = core_phase
        self.registers = {}
        self.register_writes = []
        self.commands = []
        self.words = {link: {} for link in range(8)}
        self.next_free = {link: {} for link in range(8)}
        self.lane_events = []
        self.neighbor_in = {0: {}, 1: {}}
        self.neighbor_down = {0: [], 1: []}
        self.neighbor_cable_ns = {}
        self.neighbor_pin_offset = {}
        self.resets = []
        self.clock_losses = []
        self.frame_clock_ns = []
        self.host_in = []

    # registers
    def set_register(self, name, value, index=None):
        """Register value written before the first sync."""
        register = CONFIG_BY_NAME.get(name)
        if register is None:
            raise KeyError(f"{name} is not a configuration register")
        if index is None:
            if register.count > 1 and not isinstance(value, (list, tuple)):
                value = [value] * register.count
            self.registers[name] = list(value) if isinstance(value, (list, tuple)) else value
            return
        if not 0 <= index < register.count:
            raise IndexError(f"{name} has no index {index}")
        current = self.registers.get(name)
        if not isinstance(current, list):
            current = [register.default] * register.count
        current[index] = value
        self.registers[name] = current

    def write_register(self, t_ns, name, value, index=None):
        if name not in CONFIG_BY_NAME and name not in STATUS_REGISTERS:
            raise KeyError(f"unknown register {name!r}")
        self.register_writes.append([t_ns, name, index, value])

    # commands
    def sync(self, t_ns, frame):
        self.commands.append([t_ns, "sync", frame])

    def accept(self, t_ns, frame):
        self.commands.append([t_ns, "accept", frame])

    def raw_command(self, t_ns, word):
        self.commands.append([t_ns, "raw", word])

    # digitizer words
    def _taken(self, link, slot):
        return slot % SLOTS_PER_HEADER == 0 or slot in self.words[link]

    def _find_free(self, link, slot):
        jumps = self.next_free[link]
        path = []
        while slot in jumps or self._taken(link, slot):
            path.append(slot)
            slot = jumps.get(slot, slot + 1)
        for visited in path:
            jumps[visited] = slot
        return slot

    def add_word(self, link, slot, word):
        if not 0 <= link < 8:
            raise ValueError("link must be 0 to 7")
        self.words[link][slot] = word & 0xFFFFFFFF
        self.next_free[link][slot] = slot + 1

    def add_hit(self, frame, row, col, energy, time, slot=None):
        """Place one hit and return its slot; slot None takes the earliest free one."""
        link, word = hit_word_for(self.image, frame, row, col, energy, time)
        if slot is None:
            slot = self._find_free(link, slot_open(frame))
        elif slot % SLOTS_PER_HEADER == 0:
            raise ValueError(f"slot {slot} is a header slot")
        self.add_word(link, slot, word)
        return slot

    def lane_event(self, link, lane, kind, t_ns, argument):
        if kind not in LANE_EVENT_KINDS:
            raise ValueError(f"unknown lane event {kind!r}")
        if lane not in (0, 1):
            raise ValueError("lane must be 0 or 1")
        self.lane_events.append([link, lane, kind, t_ns, argument])

    # neighbor side
    def neighbor_superframe(self, side, q, status_codes, hits, check=None):
        """Superframe q from the neighbor; hits are (row, energy, frame, time)."""
        fields = [formats.pack_neighbor_hit(row, energy, frame % 32, time) for row, energy, frame, time in hits]
        value = formats.pack_superframe(q, tuple(status_codes), fields, check)
        self.neighbor_in[side][q] = value
        return value

    def neighbor_down_interval(self, side, start_ns, end_ns):
        self.neighbor_down[side].append([start_ns, end_ns])

    def neighbor_cable(self, side, delay_ns):
        self.neighbor_cable_ns[side] = delay_ns

    def neighbor_offset(self, side, pin_offset):
        self.neighbor_pin_offset[side] = pin_offset

    # host port
    def host_frame(self, t_ns, frame):
        """Ethernet frame from destination address through FCS, preamble starting at t_ns."""
        self.host_in.append([t_ns, bytes(frame).hex()])

    def host_hello(self, t_ns, host_ip=0xC0A80101, host_mac=bytes.fromhex("021122334455")):
        """Set HOST_IP_ADDRESS and send an ARP request from the host, so that
        the board learns where to send its events."""
        self.set_register("HOST_IP_ADDRESS", host_ip)
        board_ip = self.registers.get("IP_ADDRESS", host.CONFIG_BY_NAME["IP_ADDRESS"].default)
        body = host.arp_message(1, host_mac, host.ip_bytes(host_ip), bytes(6), host.ip_bytes(board_ip))
        self.host_frame(t_ns, host.ethernet_frame(host.BROADCAST, host_mac, 0x0806, body))

    # resets and clocks
    def reset(self, t_ns, domain, duration_ns):
        if domain not in DOMAINS:
            raise ValueError(f"unknown domain {domain!r}")
        self.resets.append([t_ns, domain, duration_ns])

    def clock_loss(self, t_ns, duration_ns):
        self.clock_losses.append([t_ns, duration_ns])

    # timing helpers
    def release_ns(self, frame, send_window=None, pin_offset=None):
        send_window = self.registers.get("SEND_WINDOW", 28) if send_window is None else send_window
        pin_offset = self.registers.get("PIN_OFFSET", 0) if pin_offset is None else pin_offset
        return release_time(frame, send_window, pin_offset)

    def last_on_time_slot(self, frame, send_window=None):
        send_window = self.registers.get("SEND_WINDOW", 28) if send_window is None else send_window
        return slot_last(frame, send_window)

    # output
    def default_end(self):
        """Enough run for the last hit's frame to be released."""
        last = 0
        for link in range(8):
            if self.words[link]:
                last = max(last, max(self.words[link]) * 80 // 3 + 2000)
        for entry in self.commands:
            last = max(last, entry[0] + 5000)
        return max(last + 1400, 50000)

    def to_dict(self):
        data = {
            "image": self.image,
            "end_ns": self.end_ns if self.end_ns is not None else self.default_end(),
            "core_phase": self.core_phase,
            "registers": self.registers,
            "register_writes": self.register_writes,
            "commands": sorted(self.commands, key=lambda entry: entry[0]),
            "digitizer": [[link, slot, word] for link in range(8) for slot, word in sorted(self.words[link].items())],
            "lane_events": self.lane_events,
            "neighbor_in": {str(side): [[q, f"{value:024x}"] for q, value in sorted(entries.items())]
                            for side, entries in self.neighbor_in.items() if entries},
            "neighbor_down": {str(side): entries for side, entries in self.neighbor_down.items() if entries},
            "neighbor_cable_ns": {str(side): value for side, value in self.neighbor_cable_ns.items()},
            "neighbor_pin_offset": {str(side): value for side, value in self.neighbor_pin_offset.items()},
            "resets": self.resets,
            "clock_loss": self.clock_losses,
        }
        if self.host_in:
            data["host_in"] = self.host_in
        if self.frame_clock_ns:
            data["frame_clock_ns"] = self.frame_clock_ns
        return data

    def to_json(self, path=None, indent=None):
        text = json.dumps(self.to_dict(), indent=indent)
        if path is not None:
            with open(path, "w") as handle:
                handle.write(text + "\n")
        return text
