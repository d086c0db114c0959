# =====================================================================
# engine_golden.py
# Cluster arithmetic and queue rule for the engine unit test
# =====================================================================

import pathlib
import random
import sys
import types

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from corrientes_model import clustering  # noqa: E402

ENGINE_LATENCY = 14
DROP_DELAY = 10

# Rows per band and columns of the tile
TILES = {"barrel": (4, 16), "endcap": (2, 32)}
IMAGES = sorted(TILES)


def reciprocal(m):
    return ((1 << 27) + m) // (2 * m)


def tile_row(position, image):
    rows_per_band, columns = TILES[image]
    return rows_per_band * (position >> 6) + (position & 63) // columns


def mean_time(total, numerator):
    return clustering.mean_time(numerator, total)


def mean_time_normalized(total, numerator):
    """The engine's form: numerator and sum shifted left by 16 - k."""
    k = total.bit_length() - 1
    shift = 16 - k
    m = (total << shift) >> 7
    scaled = numerator << shift
    assert -(1 << 25) <= scaled < (1 << 25)
    recip = reciprocal(m)
    high, low = scaled >> 17, scaled & 0x1FFFF
    if recip == 1 << 17:
        upper = scaled
    else:
        upper = high * recip + ((low * recip) >> 17)
    product_top = (upper >> 15) & 0x7FF
    product_top -= 0x800 if product_top >= 0x400 else 0
    mean = (product_top + 1) >> 1
    return max(-128, min(127, mean))


class Config:
    def __init__(self, late_threshold=16, energy_cut=None, narrow_count=None, narrow_fraction=None):
        self.late_threshold = late_threshold
        self.energy_cut = energy_cut or [500] * 8
        self.narrow_count = narrow_count or [3] * 8
        self.narrow_fraction = narrow_fraction or [40] * 8

    def plusargs(self):
        def pack(values, width):
            word = 0
            for n, value in enumerate(values):
                word |= (value & ((1 << width) - 1)) << (width * n)
            return word
        return [f"+late={self.late_threshold & 0x1FF:x}",
                f"+cut={pack(self.energy_cut, 17):x}",
                f"+count={pack(self.narrow_count, 4):x}",
                f"+fraction={pack(self.narrow_fraction, 7):x}"]


def mapped(slots, pattern_threshold):
    """Slots of (energy, relative time) with the pattern bit that the map
    writer stores for them."""
    return [None if slot is None else (slot[0], slot[1], slot[0] >= max(1, pattern_threshold))
            for slot in slots]


class Window:
    """A seed as the core captures it: the descriptor that the engine is
    given and the nine slots of its window, (energy, relative time, pattern
    bit) in window order, which the core serves in bank order on request.
    The image only sets the tile row of the position, and with it the bank
    rows of the answer."""

    def __init__(self, frame, position, cut_set, touch, slots, raw_time, rows, image="barrel"):
        self.frame = frame
        self.position = position
        self.cut_set = cut_set
        self.touch = touch
        self.slots = slots
        self.raw_time = raw_time
        self.rows = rows
        self.image = image

    def descriptor(self):
        return ((self.frame & 0xFFFFFF) << 37 | self.position << 29 | self.cut_set << 26 | self.touch << 14
                | self.raw_time << 8 | self.rows)

    def request(self):
        return (self.frame & 7) << 22 | self.position << 14 | self.raw_time << 8 | self.rows

    def row_map(self):
        """Window row dr + 1 of each bank row h = (row + dr) mod 4, and 3
        for the bank row that no window row uses."""
        row = tile_row(self.position, self.image)
        return [(h - row + 1) % 4 for h in range(4)]

    def answer(self):
        """The core's 308-bit answer: the row map in bits 307:300 and entry
        3 h + c, bank row h and column c, in bits 25 e + 24 : 25 e."""
        value = 0
        for h, window_row in enumerate(self.row_map()):
            value |= window_row << (300 + 2 * h)
            if window_row == 3:
                continue
            for column in range(3):
                slot = self.slots[3 * window_row + column]
                if slot is not None:
                    energy, relative, pattern = slot
                    entry = 1 << 24 | int(pattern) << 23 | energy << 10 | (relative & 0x3FF)
                    value |= entry << (25 * (3 * h + column))
        return value

    def cluster(self, config):
        """The record, with the quantities from the model's clustering code
        and the flags of the specification's cluster flag table."""
        seed = types.SimpleNamespace(frame=self.frame, energy=self.slots[4][0])
        hits = [None if slot is None else
                types.SimpleNamespace(frame=self.frame, corrected_time=slot[1], energy=slot[0], pattern=slot[2])
                for slot in self.slots]
        total, numerator, pattern = clustering.window_quantities(seed, hits)
        count = bin(pattern).count("1")
        mean = clustering.mean_time(numerator, total)
        late = mean >= config.late_threshold
        narrow = (count <= config.narrow_count[self.cut_set]
                  and 64 * seed.energy >= config.narrow_fraction[self.cut_set] * total)
        energy = total >= config.energy_cut[self.cut_set]
        flags = int(late) << 2 | int(narrow) << 1 | int(energy)
        return ((self.frame & 0xFFFFFF) << 61 | self.position << 53 | total << 36 | pattern << 27
                | count << 23 | (mean & 0xFF) << 15 | flags << 12 | self.touch)


def random_window(rng, frame, position, energy_range=(1, 8191), fill=0.7):
    """Pattern bits are drawn apart from the energies, because the engine
    takes them as stored and compares no threshold."""
    slots = []
    for j in range(9):
        if j == 4 or rng.random() < fill:
            slots.append((rng.randint(*energy_range), rng.randint(-192, 191), rng.random() < 0.5))
        else:
            slots.append(None)
    cut_set, touch = rng.randint(0, 7), rng.randint(0, 0xFFF)
    return Window(frame, position, cut_set, touch, slots, rng.randint(0, 63), rng.randint(0, 0xFF),
                  rng.choice(IMAGES))


def schedule(arrivals, first, last):
    """Drain rule: arrivals maps a capture count c = 4 N + k to a list of
    (port, window). Returns {start count: window} and {frame: drop count}."""
    queue = []
    starts = {}
    drops = {}
    for count in range(first, last):
        for seed in list(queue):
            frame = seed[3].frame
            if count > 4 * frame + 8:
                queue.remove(seed)
                drops[frame] = drops.get(frame, 0) + 1
        ready = [s for s in queue if s[1] < count]
        if ready:
            seed = min(ready)
            queue.remove(seed)
            starts[count] = seed[3]
        for port, window in arrivals.get(count, []):
            queue.append(((count >> 2, count & 3, window.position), count, port, window))
        queue.sort(key=lambda s: s[0])
    return starts, drops


def frame_of_count(count):
    return count >> 2


def new_rng(seed):
    return random.Random(seed)
