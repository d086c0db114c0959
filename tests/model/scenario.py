# =====================================================================
# scenario.py
# Stimulus builder, model runner and result access
# =====================================================================

import copy
import json
from fractions import Fraction
from pathlib import Path

from net_formats import HOST_IP_VALUE, arp_request
from timeline import is_header_slot, on_time, release_ns, s_last, s_open
from word_formats import (pack_hit, pack_superframe, unpack_event, unpack_superframe,
                          unpack_trigger)

REPOSITORY = Path(__file__).resolve().parents[2]
BUILD = REPOSITORY / "build" / "modeltests"

# ---------------------------------------------------------------------
# Run origin
# ---------------------------------------------------------------------

# The first sync loads frame 100 at 3200 ns, late enough that no word
# released after it belongs to a frame below 0. A digitizer link locks 66
# header periods after its search starts. A neighbor receiver searches over
# 16 training superframes from superframe 32 and locks at superframe 544
# (87 us), and its halo is valid from frame 2720. Frame 2800 leaves 16
# superframes of margin after that.
SYNC_FRAME = 100
STEADY_FRAME = 2800

# An event of 64 clusters and 64 hits needs several microseconds on the
# host port, so a run lasts this long after its last accept.
ACCEPT_TAIL_NS = 20000

# The board sends events only to a host whose MAC address it has learnt,
# so every run starts with an ARP request from the host.
HELLO_NS = 200

IMAGES = {"barrel": (16, 16), "endcap": (8, 32)}

DEFAULTS = {
    "SEND_WINDOW":        28,
    "PIN_OFFSET":         0,
    "MAP_READ":           72,
    "WINDOW":             16,
    "PATTERN_THRESHOLD":  30,
    "RELAY_PRIORITY_MIN": 50,
    "LATE_THRESHOLD":     16,
    "CLASS0_MASK":        7,
    "READOUT_FRAMES":     2,
    "TOWER_MAP_PRESCALE": 16,
    "READOUT_HIGH":       48,
    "SEED_THRESHOLD":     [50] * 8,
    "ENERGY_CUT":         [500] * 8,
    "NARROW_COUNT":       [3] * 8,
    "NARROW_FRACTION":    [40] * 8,
    "TIME_OFFSET":        [0] * 256,
    "HALO_OFFSET":        [0] * 32,
    "HOST_IP_ADDRESS":    0,
}


# ---------------------------------------------------------------------
# Stimulus builder
# ---------------------------------------------------------------------

class Scenario:
    def __init__(self, name, image="barrel", core_phase=0, sync_frame=SYNC_FRAME, **registers):
        self.name = name
        self.image = image
        self.rows, self.columns = IMAGES[image]
        self.core_phase = core_phase
        self.registers = {}
        for register, value in registers.items():
            self.set_register(register, value)
        self.register_writes = []
        self.commands = []
        self.words = {}
        self.lane_events = []
        self.neighbor_in = {"0": {}, "1": {}}
        self.neighbor_down = {"0": [], "1": []}
        self.neighbor_slip = {"0": [], "1": []}
        self.resets = []
        self.clock_loss = []
        self.host_in = []
        self.set_register("HOST_IP_ADDRESS", HOST_IP_VALUE)
        self.host_frame(HELLO_NS, arp_request())
        if sync_frame is not None:
            self.sync(32 * sync_frame, sync_frame)

    # registers
    def set_register(self, name, value, index=None):
        assert name in DEFAULTS, name
        if index is None:
            self.registers[name] = copy.deepcopy(value)
        else:
            values = copy.deepcopy(self.registers.get(name, DEFAULTS[name]))
            values[index] = value
            self.registers[name] = values

    def register(self, name, index=None):
        value = self.registers.get(name, DEFAULTS[name])
        return value if index is None else value[index]

    @property
    def send_window(self):
        return self.register("SEND_WINDOW")

    @property
    def pin_offset(self):
        return self.register("PIN_OFFSET")

    # positions
    def position(self, row, column):
        return self.columns * row + column

    def release(self, frame):
        return release_ns(frame, self.send_window, self.pin_offset)

    # commands
    def command(self, t_ns, kind, payload):
        assert t_ns % 4 == 0, "command start bits fall on ref cycles"
        self.commands.append([int(t_ns), kind, payload])
        self.commands.sort(key=lambda entry: entry[0])
        for earlier, later in zip(self.commands, self.commands[1:]):
            assert later[0] - earlier[0] >= 4 * 36, "commands overlap"

    def sync(self, t_ns, frame):
        self.command(t_ns, "sync", frame)

    def accept(self, t_ns, frame):
        self.command(t_ns, "accept", frame)

    def raw_command(self, t_ns, word):
        self.command(t_ns, "raw", word)

    def accept_after(self, frame, delay_ns=400):
        """Accept frame after every frame of its readout span has been released."""
        last = frame + self.register("READOUT_FRAMES")
        t_ns = self.release(last) + delay_ns
        t_ns = 4 * ((t_ns + 3) // 4)
        while any(abs(entry[0] - t_ns) < 4 * 36 for entry in self.commands):
            t_ns += 4 * 36
        self.accept(t_ns, frame)
        return t_ns

    # digitizer words
    def word(self, link, slot, word):
        assert (link, slot) not in self.words, f"slot {slot} of link {link} used twice"
        self.words[(link, slot)] = word

    def free_slot(self, link, frame, earliest=None):
        slot = s_open(frame) if earliest is None else max(earliest, s_open(frame))
        while is_header_slot(slot) or (link, slot) in self.words:
            slot += 1
        assert slot <= s_last(frame, self.send_window), "no on-time slot left"
        return slot

    def hit(self, frame, row, column, energy, time, slot=None, earliest=None):
        assert 0 <= row < self.rows and 0 <= column < self.columns
        position = self.position(row, column)
        link = position % 8
        if slot is None:
            slot = self.free_slot(link, frame, earliest)
        self.word(link, slot, pack_hit(link, position // 8, energy, frame % 32, time))
        return slot

    def late_hit(self, frame, row, column, energy, time, slot):
        assert not on_time(slot, frame, self.send_window)
        return self.hit(frame, row, column, energy, time, slot=slot)

    # lanes and neighbors
    def lane_event(self, link, lane, kind, t_ns, argument):
        self.lane_events.append([link, lane, kind, t_ns, argument])

    def superframe(self, side, superframe, codes, hits):
        self.neighbor_in[str(side)][superframe] = pack_superframe(superframe, codes, hits)

    def host_frame(self, t_ns, frame):
        self.host_in.append([t_ns, frame.hex()])

    def write_register(self, t_ns, name, value, index=None):
        assert name in DEFAULTS, name
        self.register_writes.append([t_ns, name, index, value])

    def reset(self, t_ns, domain, duration_ns):
        self.resets.append([t_ns, domain, duration_ns])

    def lose_clock(self, t_ns, duration_ns):
        self.clock_loss.append([t_ns, duration_ns])

    # stimulus
    def stimulus(self, end_ns):
        registers = {name: value for name, value in self.registers.items()}
        return {
            "image": self.image,
            "end_ns": int(end_ns),
            "core_phase": self.core_phase,
            "registers": registers,
            "register_writes": self.register_writes,
            "commands": self.commands,
            "digitizer": [[link, slot, word] for (link, slot), word in sorted(self.words.items())],
            "lane_events": [[link, lane, kind, json_time(t_ns), argument]
                            for link, lane, kind, t_ns, argument in self.lane_events],
            "neighbor_in": {side: [[q, "%024x" % word] for q, word in sorted(entries.items())]
                            for side, entries in self.neighbor_in.items()},
            "neighbor_down": {side: [[exact_time(low), exact_time(high)] for low, high in spans]
                              for side, spans in self.neighbor_down.items() if spans},
            "neighbor_slip": {side: [[exact_time(t_ns), bits] for t_ns, bits in slips]
                              for side, slips in self.neighbor_slip.items() if slips},
            "resets": self.resets,
            "clock_loss": self.clock_loss,
            "host_in": self.host_in,
        }

    def run(self, last_frame=None, end_ns=None):
        if end_ns is None:
            end_ns = self.release(last_frame) + 200
            if self.commands:
                end_ns = max(end_ns, self.commands[-1][0] + 2000)
            accepts = [entry[0] for entry in self.commands if entry[1] == "accept"]
            if accepts:
                end_ns = max(end_ns, accepts[-1] + ACCEPT_TAIL_NS)
        stimulus = self.stimulus(end_ns)
        return Result(run_model(stimulus, self.name), stimulus)


def exact_time(t_ns):
    """A time as JSON keeps it exactly, a fraction as its text."""
    if isinstance(t_ns, Fraction) and t_ns.denominator != 1:
        return f"{t_ns.numerator}/{t_ns.denominator}"
    return int(t_ns) if isinstance(t_ns, Fraction) else t_ns


def json_time(t_ns):
    if isinstance(t_ns, Fraction):
        return int(t_ns) if t_ns.denominator == 1 else float(t_ns)
    return t_ns


# ---------------------------------------------------------------------
# Model runner
# ---------------------------------------------------------------------

_cache = {}


def run_model(stimulus, name):
    key = json.dumps(stimulus, sort_keys=True)
    if key in _cache:
        return _cache[key]
    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / f"{name}.stimulus.json").write_text(json.dumps(stimulus, indent=1))
    from corrientes_model import run
    result = run(copy.deepcopy(stimulus))
    if isinstance(result, str):
        result = json.loads(result)
    (BUILD / f"{name}.result.json").write_text(json.dumps(result, indent=1, default=str))
    _cache[key] = result
    return result


def run_pair(left, right, left_last=None, right_last=None, end_ns=None):
    """Run two boards side by side, left's right edge facing right's left edge."""
    alone_left = left.run(left_last, end_ns)
    alone_right = right.run(right_last, end_ns)
    left.neighbor_in["1"] = dict(alone_right.neighbor_out(0))
    right.neighbor_in["0"] = dict(alone_left.neighbor_out(1))
    joined_left = left.run(left_last, end_ns)
    joined_right = right.run(right_last, end_ns)
    joined_left.alone, joined_right.alone = alone_left, alone_right
    return joined_left, joined_right


# ---------------------------------------------------------------------
# Result access
# ---------------------------------------------------------------------

class Result:
    def __init__(self, raw, stimulus):
        self.raw = raw
        self.stimulus = stimulus
        self.alone = None
        self.trigger = [(int(entry[0]), entry[1], parse_word(entry[2]))
                        for entry in raw["trigger"]]
        self.words = {}
        self.releases = {}
        for frame, release, word in self.trigger:
            self.words[frame] = word
            self.releases[frame] = release

    def word(self, frame):
        assert frame in self.words, f"no trigger word for frame {frame}"
        return self.words[frame]

    def fields(self, frame):
        fields = unpack_trigger(self.word(frame))
        assert fields["crc_ok"], f"frame {frame}: trigger CRC-4 does not check"
        assert fields["frame"] == frame % 16, f"frame {frame}: frame number field"
        return fields

    def counter(self, name, index=None):
        counters = self.raw["counters"]
        if index is None:
            assert name in counters, f"counter {name} missing from the result"
            return counters[name]
        if name in counters and isinstance(counters[name], (list, dict)):
            values = counters[name]
            return values[index] if isinstance(values, list) else values[str(index)]
        for key in (f"{name}[{index}]", f"{name}{index}", f"{name}_{index}"):
            if key in counters:
                return counters[key]
        raise AssertionError(f"counter {name} index {index} missing from the result")

    def clusters(self, frame):
        """(position, sum, pattern, mean) of every cluster of a normal frame."""
        for entry in self.raw["debug"]["frames"]:
            if entry["frame"] == frame:
                return sorted((cluster["position"], cluster["sum"], cluster["pattern"], cluster["mean"])
                              for cluster in entry["clusters"])
        raise AssertionError(f"frame {frame} not in the debug section")

    def answers(self):
        """{request end time: (frame, don't-care byte offsets)} of every host port answer."""
        return {Fraction(str(t_ns)): (bytes.fromhex(frame), unknown) for t_ns, frame, unknown in self.raw["host_out"]}

    def level_at(self, field, t_ns):
        level = None
        for time, value in self.raw[field]:
            if time <= t_ns:
                level = value
        return level

    def busy_at(self, t_ns):
        return self.level_at("busy", t_ns)

    def state_at(self, t_ns):
        return self.level_at("trigger_state", t_ns)

    def events(self):
        return [unpack_event(bytes.fromhex(payload)) for payload in self.raw["events"]]

    def event_for(self, frame):
        matches = [event for event in self.events() if event["frame"] == frame]
        assert len(matches) == 1, f"expected one event for frame {frame}, got {len(matches)}"
        return matches[0]

    def neighbor_out(self, side):
        return {int(q): parse_word(word) for q, word in self.raw["neighbor_out"][str(side)]}

    def superframe_out(self, side, superframe):
        words = self.neighbor_out(side)
        assert superframe in words, f"superframe {superframe} not sent on side {side}"
        fields = unpack_superframe(words[superframe], superframe)
        assert fields["check_ok"] and fields["training_ok"], f"superframe {superframe} fails its check"
        return fields

    def sent_hits(self, side):
        """Every non-empty hit slot that the board sent toward a side."""
        return [hit for superframe in sorted(self.neighbor_out(side))
                for hit in self.superframe_out(side, superframe)["hits"] if hit]

    def neighbor_events(self, side, kind=None):
        return [event for event in self.raw["debug"]["neighbor_events"]
                if event["side"] == side and (kind is None or event["event"] == kind)]


def parse_word(word):
    return int(word, 16) if isinstance(word, str) else int(word)

