# ======================================================================
# inputs.py  Stimulus file reading and checking
# ======================================================================

from dataclasses import dataclass, field
import json

from . import formats
from .timing import to_time

# "rgmii" resets both rgmii domains, as COMMAND bit 12 does
DOMAINS = ("core", "control", "link_left", "link_right", "rgmii", "rgmii_rx", "rgmii_tx")
LANE_EVENT_KINDS = ("slip", "stuck", "down")


def as_int(value):
    if isinstance(value, str):
        return int(value, 16) if not value.lower().startswith("0x") else int(value, 0)
    return int(value)


@dataclass
class StimulusData:
    image: str
    end: object
    core_phase: int = 0
    registers: dict = field(default_factory=dict)
    register_writes: list = field(default_factory=list)
    commands: list = field(default_factory=list)
    digitizer: dict = field(default_factory=dict)
    lane_events: dict = field(default_factory=dict)
    neighbor_in: dict = field(default_factory=dict)
    neighbor_down: dict = field(default_factory=dict)
    neighbor_cable_ns: dict = field(default_factory=dict)
    neighbor_pin_offset: dict = field(default_factory=dict)
    neighbor_slip: dict = field(default_factory=dict)
    resets: list = field(default_factory=list)
    clock_loss: list = field(default_factory=list)
    frame_clock: list = field(default_factory=list)
    host_in: list = field(default_factory=list)
    first_sync_time: object = None


def first_sync(commands):
    times = []
    for entry in commands:
        time, kind, value = entry[0], entry[1], entry[2]
        if kind == "sync":
            times.append(to_time(time))
        elif kind == "raw":
            fields = formats.unpack_command(as_int(value))
            if fields["start"] and fields["check_ok"] and fields["kind"] == formats.COMMAND_SYNC:
                times.append(to_time(time))
    return min(times) if times else None


def parse_stimulus(source):
    """source: a dict, a JSON string or a path."""
    if isinstance(source, str):
        if source.lstrip().startswith("{"):
            source = json.loads(source)
        else:
            with open(source) as handle:
                source = json.load(handle)
    if source.get("image") not in ("barrel", "endcap"):
        raise ValueError("stimulus image must be 'barrel' or 'endcap'")
    if "end_ns" not in source:
        raise ValueError("stimulus has no end_ns")

    data = StimulusData(image=source["image"], end=to_time(source["end_ns"]))
    data.core_phase = int(source.get("core_phase", 0))
    if data.core_phase not in (0, 1):
        raise ValueError("core_phase must be 0 or 1")
    data.registers = dict(source.get("registers", {}))
    data.register_writes = [(to_time(time), name, index, value)
                            for time, name, index, value in source.get("register_writes", [])]
    data.commands = [list(entry) for entry in source.get("commands", [])]
    for entry in data.commands:
        if entry[1] == "raw":
            entry[2] = as_int(entry[2])

    for link, slot, word in source.get("digitizer", []):
        link, slot = int(link), int(slot)
        if not 0 <= link < 8:
            raise ValueError(f"digitizer link {link} out of range")
        data.digitizer.setdefault(link, {})[slot] = as_int(word) & 0xFFFFFFFF

    for link, lane, kind, time, argument in source.get("lane_events", []):
        if kind not in LANE_EVENT_KINDS:
            raise ValueError(f"unknown lane event {kind!r}")
        if kind == "stuck":
            argument = (int(argument[0]), to_time(argument[1]))
        elif kind == "down":
            argument = to_time(argument)
        else:
            argument = int(argument)
            if argument not in (1, -1):
                raise ValueError("a slip inserts (+1) or deletes (-1) one bit")
        data.lane_events.setdefault(int(link), {}).setdefault(int(lane), []).append((kind, to_time(time), argument))

    for side, entries in source.get("neighbor_in", {}).items():
        data.neighbor_in[int(side)] = {int(number): as_int(value) for number, value in entries}
    for side, entries in source.get("neighbor_down", {}).items():
        data.neighbor_down[int(side)] = [(to_time(low), to_time(high)) for low, high in entries]
    for side, value in source.get("neighbor_cable_ns", {}).items():
        data.neighbor_cable_ns[int(side)] = to_time(value)
    for side, value in source.get("neighbor_pin_offset", {}).items():
        data.neighbor_pin_offset[int(side)] = int(value)
    for side, entries in source.get("neighbor_slip", {}).items():
        for time, bits in entries:
            if bits not in (-1, 1):
                raise ValueError("a neighbor slip repeats (+1) or drops (-1) one bit")
            data.neighbor_slip.setdefault(int(side), []).append((to_time(time), int(bits)))

    for time, domain, duration in source.get("resets", []):
        if domain not in DOMAINS:
            raise ValueError(f"unknown reset domain {domain!r}")
        data.resets.append((to_time(time), domain, to_time(duration)))
    data.clock_loss = [(to_time(time), to_time(duration)) for time, duration in source.get("clock_loss", [])]
    data.frame_clock = [None if time is None else to_time(time) for time in source.get("frame_clock_ns", [])]
    if len(data.frame_clock) > len(data.clock_loss) + 1:
        raise ValueError("frame_clock_ns has more entries than power-up and the clock losses")
    data.host_in = [(to_time(time), bytes.fromhex(frame)) for time, frame in source.get("host_in", [])]
    data.first_sync_time = first_sync(data.commands)
    return data
