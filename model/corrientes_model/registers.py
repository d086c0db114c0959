# ======================================================================
# registers.py  Register map, defaults and effective configuration
# ======================================================================

import bisect
from dataclasses import dataclass

# ----------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class ConfigRegister:
    name: str
    address: int
    count: int
    default: int
    width: int
    signed: bool = False


CONFIG_REGISTERS = [
    #              name                   address count default width signed
    ConfigRegister("SEND_WINDOW",         0x004,  1,    28,     5),
    ConfigRegister("PIN_OFFSET",          0x005,  1,    0,      6),
    ConfigRegister("MAP_READ",            0x006,  1,    72,     8),
    ConfigRegister("WINDOW",              0x007,  1,    16,     5),
    ConfigRegister("PATTERN_THRESHOLD",   0x008,  1,    30,     13),
    ConfigRegister("RELAY_PRIORITY_MIN",  0x009,  1,    50,     13),
    ConfigRegister("LATE_THRESHOLD",      0x00A,  1,    16,     9,    True),
    ConfigRegister("CLASS0_MASK",         0x00B,  1,    7,      3),
    ConfigRegister("READOUT_FRAMES",      0x00C,  1,    2,      3),
    ConfigRegister("TOWER_MAP_PRESCALE",  0x00D,  1,    16,     16),
    ConfigRegister("READOUT_HIGH",        0x00E,  1,    8,      32),
    ConfigRegister("SEED_THRESHOLD",      0x010,  8,    50,     13),
    ConfigRegister("ENERGY_CUT",          0x018,  8,    500,    17),
    ConfigRegister("NARROW_COUNT",        0x020,  8,    3,      4),
    ConfigRegister("NARROW_FRACTION",     0x028,  8,    40,     7),
    ConfigRegister("IP_ADDRESS",          0x030,  1,    0xC0A80110, 32),
    ConfigRegister("MAC_LOW",             0x031,  1,    0xC0A80110, 32),
    ConfigRegister("MAC_HIGH",            0x032,  1,    0x0200, 16),
    ConfigRegister("HOST_IP_ADDRESS",     0x033,  1,    0,      32),
    ConfigRegister("HOST_PORT",           0x034,  1,    5002,   16),
    ConfigRegister("PHY_CONTROL",         0x035,  1,    0,      1),
    ConfigRegister("TIME_OFFSET",         0x100,  256,  0,      6,    True),
    ConfigRegister("HALO_OFFSET",         0x200,  32,   0,      6,    True),
]

CONFIG_BY_NAME = {register.name: register for register in CONFIG_REGISTERS}

STATUS_REGISTERS = {
    # name              address count
    "ID":               (0x000, 1),
    "IMAGE":            (0x001, 1),
    "STATUS":           (0x002, 1),
    "COMMAND":          (0x003, 1),
    "MDIO_COMMAND":     (0x036, 1),
    "MDIO_STATUS":      (0x037, 1),
    "FRAME_COUNT":      (0x038, 1),
    "FCS_ERROR":        (0x039, 1),
    "LENGTH_ERROR":     (0x03A, 1),
    "CHECKSUM_ERROR":   (0x03B, 1),
    "REQUEST_ERROR":    (0x03C, 1),
    "RECEIVE_OVERFLOW": (0x03D, 1),
    "EVENT_SENT":       (0x03E, 1),
    "EVENT_DISCARD":    (0x03F, 1),
    "LINK_STATUS":      (0x040, 8),
    "LATE_COUNT":       (0x048, 8),
    "LOSS_COUNT":       (0x050, 8),
    "RELAY_DISCARD":    (0x058, 2),
    "NEIGHBOR_LOSS":    (0x05A, 2),
    "SEED_DROP":        (0x060, 1),
    "MISSED_RELEASE":   (0x061, 1),
    "FLUSH_COUNT":      (0x062, 1),
    "FLUSH_FRAMES":     (0x063, 1),
    "SYNC_MATCH":       (0x064, 1),
    "COMMAND_ERROR":    (0x065, 1),
    "ACCEPT_COUNT":     (0x066, 1),
    "ACCEPT_DROPPED":   (0x067, 1),
    "MAP_OVERRUN":      (0x068, 1),
    "CANDIDATE_FRAMES": (0x069, 1),
    "DOUBLE_HIT":       (0x070, 8),
    "HALO_DOUBLE_HIT":  (0x078, 2),
}

ID_VALUE = 0x434C3154

COMMAND_CONFIG_CLEAR = 1 << 0
COMMAND_COUNTER_CLEAR = 1 << 1
COMMAND_RESET_BITS = {"core": 8, "control": 9, "link_left": 10, "link_right": 11, "rgmii": 12,
                      "rgmii_rx": 12, "rgmii_tx": 12}
COMMAND_RESET_NS = 1024


def register_address(name, index=None):
    if name in CONFIG_BY_NAME:
        register = CONFIG_BY_NAME[name]
        base, count = register.address, register.count
    elif name in STATUS_REGISTERS:
        base, count = STATUS_REGISTERS[name]
    else:
        raise KeyError(f"unknown register {name!r}")
    index = 0 if index is None else index
    if not 0 <= index < count:
        raise IndexError(f"{name} has no index {index}")
    return base + index


def field_value(register, raw):
    value = raw & ((1 << register.width) - 1)
    if register.signed and value >= 1 << (register.width - 1):
        value -= 1 << register.width
    return value


# ----------------------------------------------------------------------
# Register history and the configuration copies
# ----------------------------------------------------------------------

class RegisterFile:
    """Raw register contents over time, from writes and CONFIG_CLEAR."""

    def __init__(self):
        self.history = {}
        for register in CONFIG_REGISTERS:
            for index in range(register.count):
                self.history[(register.name, index)] = ([-1], [register.default])
        self.command_writes = []

    def write(self, time, name, index, value):
        if name == "COMMAND":
            self.command_writes.append((time, value))
            if value & COMMAND_CONFIG_CLEAR:
                for register in CONFIG_REGISTERS:
                    for position in range(register.count):
                        self._append((register.name, position), time, register.default)
            return
        if name not in CONFIG_BY_NAME:
            if name in STATUS_REGISTERS:
                return
            raise KeyError(f"unknown register {name!r}")
        register = CONFIG_BY_NAME[name]
        if isinstance(value, (list, tuple)):
            if index is not None:
                raise ValueError(f"{name}: a list of values takes no index")
            if len(value) != register.count:
                raise ValueError(f"{name} takes {register.count} values")
            for position, item in enumerate(value):
                self._append((name, position), time, item)
            return
        self._append((name, 0 if index is None else index), time, value)

    def _append(self, key, time, value):
        if key not in self.history:
            raise IndexError(f"no register {key[0]}[{key[1]}]")
        times, values = self.history[key]
        position = bisect.bisect_right(times, time)
        times.insert(position, time)
        values.insert(position, int(value))

    def raw(self, name, index, time):
        times, values = self.history[(name, index)]
        return values[bisect.bisect_right(times, time) - 1]

    def change_times(self):
        result = set()
        for times, _ in self.history.values():
            result.update(times[1:])
        return sorted(result)


class Config:
    """Field values of every configuration register at one instant."""

    def __init__(self, registers, time):
        self.time = time
        self.values = {}
        for register in CONFIG_REGISTERS:
            fields = [field_value(register, registers.raw(register.name, index, time))
                      for index in range(register.count)]
            self.values[register.name] = fields if register.count > 1 else fields[0]

    def __getattr__(self, name):
        values = self.__dict__.get("values")
        if values is not None and name.upper() in values:
            return values[name.upper()]
        raise AttributeError(name)

    def as_dict(self):
        return dict(self.values)


def merge_intervals(intervals):
    merged = []
    for start, end in sorted(intervals):
        if end <= start:
            continue
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


class SnapshotConfig:
    """Domains use the shadow set, which copies the live registers only at snapshots."""

    def __init__(self, registers, snapshot_times):
        self.registers = registers
        self.snapshots = sorted(set(snapshot_times))
        self.defaults = DefaultConfig()
        self.cache = {}

    def latest_snapshot(self, time):
        position = bisect.bisect_right(self.snapshots, time) - 1
        return self.snapshots[position] if position >= 0 else None

    def at(self, time):
        position = bisect.bisect_right(self.snapshots, time) - 1
        if position < 0:
            return self.defaults
        config = self.cache.get(position)
        if config is None:
            config = Config(self.registers, self.snapshots[position])
            self.cache[position] = config
        return config


class DefaultConfig(Config):
    """The shadow set after power-up."""

    def __init__(self):
        self.time = None
        self.values = {}
        for register in CONFIG_REGISTERS:
            fields = [field_value(register, register.default)] * register.count
            self.values[register.name] = fields if register.count > 1 else fields[0]
