# =====================================================================
# core_golden.py
# Seed, descriptor and window rules for the core unit test
# =====================================================================

import random
import zlib
from collections import namedtuple

BARREL = dict(columns=16, band_rows=4, group_columns=2)
ENDCAP = dict(columns=32, band_rows=2, group_columns=4)

# Cycle counts, from a band at the core input
DESCRIPTOR_LATENCY = 8
SWEEP_LATENCY = DESCRIPTOR_LATENCY + 2
ANSWER = 3
REACH = 12

SEQUENCE = 1 << 26


def shape(image):
    return BARREL if image == 0 else ENDCAP


# ---------------------------------------------------------------------
# Band stream
# ---------------------------------------------------------------------

# A stream holds one item per input cycle: ("band", frame, k), IDLE or
# RESET. Frames stay plain integers, so a frame past 2^24 - 1 is sent
# with its low 24 bits and still follows its predecessor.
IDLE = None
RESET = ("reset",)


def band(frame, k):
    return ("band", frame, k)


def is_band(item):
    return item is not None and item[0] == "band"


def bands(first, count, gaps=()):
    """Frames first to first + count - 1 back to back, with an idle cycle
    before every (frame, band) listed in gaps."""
    items = []
    for frame in range(first, first + count):
        for k in range(4):
            if (frame, k) in gaps:
                items.append(IDLE)
            items.append(band(frame, k))
    return items


def band_entries(image, frame_hits, k):
    """72 entries of 29 bits for band k, RAM order of the map store."""
    columns = shape(image)["columns"]
    band_rows = shape(image)["band_rows"]
    entries = [0] * 72
    for link in range(8):
        for ram in range(8):
            index = 8 * k + ram
            row, column = divmod(8 * index + link, columns)
            entries[8 * link + ram] = pack_entry(frame_hits.get((row, column)))
    for side in range(2):
        for ram in range(4):
            if ram >= band_rows:
                continue
            row = band_rows * k + ram
            column = -1 if side == 0 else columns
            entries[64 + 4 * side + ram] = pack_entry(frame_hits.get((row, column)))
    return entries


def pack_entry(hit):
    """{present, energy 13, raw time 6, corrected time plus 32 (7),
    seed-eligible, pattern}"""
    if hit is None:
        return 0
    return (1 << 28 | hit.energy << 15 | hit.raw << 9 | (hit.corrected + 32) << 2
            | int(hit.eligible) << 1 | int(hit.pattern))


def stimulus_word(valid, frame, index, entries, reset=False):
    word = int(reset) << 2115
    for n, entry in enumerate(entries):
        word |= entry << (29 * n)
    word |= index << 2088
    word |= (frame & 0xFFFFFF) << 2090
    word |= int(valid) << 2114
    return word


def stream_words(image, frames, items):
    words = []
    for item in items:
        if is_band(item):
            _, frame, k = item
            words.append(stimulus_word(True, frame, k, band_entries(image, frames.get(frame, {}), k)))
        elif item == RESET:
            words.append(stimulus_word(False, 0, 0, [0] * 72, reset=True))
        else:
            words.append(0)
    return words


def sequence(item):
    return (4 * item[1] + item[2]) % SEQUENCE


def follows(items, cycle):
    """The band of this cycle comes straight after the band of the cycle before."""
    if cycle == 0 or not is_band(items[cycle]) or not is_band(items[cycle - 1]):
        return False
    return sequence(items[cycle]) == (sequence(items[cycle - 1]) + 1) % SEQUENCE


def jumps(items, cycle):
    """The band of this cycle is not the one after the band delivered
    before it. Idle and reset cycles are passed over."""
    if not is_band(items[cycle]):
        return False
    before = cycle - 1
    while before >= 0 and not is_band(items[before]):
        before -= 1
    if before < 0:
        return False
    return sequence(items[cycle]) != (sequence(items[before]) + 1) % SEQUENCE


def run_around(items, cycle):
    """Bands of the unbroken run of consecutive bands that holds the band of
    this cycle, as {offset in bands: (frame, k)}, offsets -5 to 5."""
    members = {0: items[cycle][1:]}
    c = cycle
    while c - 1 >= 0 and cycle - c < 5 and follows(items, c):
        c -= 1
        members[c - cycle] = items[c][1:]
    c = cycle
    while c + 1 < len(items) and c - cycle < 5 and follows(items, c + 1):
        c += 1
        members[c - cycle] = items[c][1:]
    return members


# ---------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------

class View:
    """What the core can see around one delivered band: a row of a frame
    exists only inside the tile rows and if its band was delivered in the
    unbroken run of consecutive bands that holds this band, and a row of
    another frame only if that frame's band at this band index is in the
    run too."""

    def __init__(self, tile, items, cycle):
        _, self.frame, self.k = items[cycle]
        self.cycle = cycle
        self.tile = tile
        self.members = run_around(items, cycle)

    def exists(self, frame, row):
        if not 0 <= row < self.tile.rows:
            return False
        k = row // self.tile.band_rows
        if frame != self.frame and self.members.get(4 * (frame - self.frame)) != (frame, self.k):
            return False
        return self.members.get(4 * (frame - self.frame) + k - self.k) == (frame, k)

    def rows(self):
        """Rows field of the seed descriptor."""
        n, top = self.frame, self.tile.band_rows * self.k
        bottom = top + self.tile.band_rows
        places = [(n, top - 1), (n, bottom),
                  (n + 1, top), (n + 1, top - 1), (n + 1, bottom),
                  (n - 1, top), (n - 1, top - 1), (n - 1, bottom)]
        value = 0
        for bit, (frame, row) in enumerate(places):
            value |= int(self.exists(frame, row)) << bit
        return value


class Hit(namedtuple("Hit", "energy raw corrected eligible pattern")):
    """A map entry as the map store writes it: corrected time -32 to 94,
    seed-eligible and pattern bits decided at the write."""


def make_hit(image, row, column, energy, raw, corrected, thresholds, pattern_threshold=0):
    columns = shape(image)["columns"]
    cut_set = 0 if image == 0 else row
    halo = column < 0 or column >= columns
    eligible = not halo and energy >= max(thresholds[cut_set], 1)
    return Hit(energy, raw, corrected, eligible, energy >= max(pattern_threshold, 1))


class Tile:
    def __init__(self, image, frames, window):
        self.image = image
        self.columns = shape(image)["columns"]
        self.band_rows = shape(image)["band_rows"]
        self.rows = 4 * self.band_rows
        self.frames = frames
        self.window = window

    def hit(self, frame, row, column, view=None):
        if not 0 <= row < self.rows:
            return None
        if view is not None and not view.exists(frame, row):
            return None
        return self.frames.get(frame, {}).get((row, column))

    def cut_set(self, row):
        return 0 if self.image == 0 else row

    @staticmethod
    def beats(energy_a, key_a, energy_b, key_b):
        return energy_a > energy_b or (energy_a == energy_b and key_a < key_b)

    def boundary(self, frame, row, column, view=None):
        """Boundary hit of a position for the edge between frame and frame
        + 1, as (frame, hit), or None."""
        earlier = self.hit(frame, row, column, view)
        if earlier is not None and 64 - earlier.raw <= self.window:
            return frame, earlier
        later = self.hit(frame + 1, row, column, view)
        if later is not None and later.raw < self.window:
            return frame + 1, later
        return None

    def is_seed(self, frame, row, column, view=None):
        """Seed test with boundary hits. Across an edge each pair of
        positions compares their two boundary hits, so the frame N + 1 hit
        of a close pair (a position whose frame-N hit lies within WINDOW of
        the edge) is compared with no hit across that edge. Under the
        one-hit rule this is the specification's test. A neighbor row
        takes part across an edge only where its frame-N row is in view."""
        h = self.hit(frame, row, column, view)
        if h is None or not h.eligible:
            return False
        key = (row, column)
        window = self.window
        around = [(row + dr, column + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1) if (dr, dc) != (0, 0)]
        for place in around:
            g = self.hit(frame, *place, view)
            if g is not None and not self.beats(h.energy, key, g.energy, place):
                return False

        # Edge to frame N + 1, where h is the earlier boundary hit
        after = view is None or view.exists(frame + 1, row)
        if after and 64 - h.raw <= window:
            for place in around:
                if view is not None and not view.exists(frame, place[0]):
                    continue
                record = self.boundary(frame, *place, view)
                if record is None or record[0] != frame + 1:
                    continue
                g = record[1]
                if 64 - h.raw + g.raw <= window and not self.beats(h.energy, key, g.energy, place):
                    return False

        # Edge to frame N - 1, where h is the later boundary hit
        before = view is None or view.exists(frame - 1, row)
        own = self.hit(frame - 1, row, column, view)
        if before and h.raw < window and not (own is not None and 64 - own.raw <= window):
            for place in around:
                g = self.hit(frame - 1, *place, view)
                if g is None or 64 - g.raw > window:
                    continue
                if 64 - g.raw + h.raw <= window and not self.beats(h.energy, key, g.energy, place):
                    return False
        return True

    def touch(self, column):
        """Touch mask {edge 2, halo 2, links 8} of a seed in this column."""
        links = 0
        for c in (column - 1, column, column + 1):
            if 0 <= c < self.columns:
                links |= 1 << (c % 8)
        sides = int(column == 0) | int(column == self.columns - 1) << 1
        return sides << 10 | sides << 8 | links

    def capture(self, frame, row, column, view=None):
        """Window slots (energy, relative time, pattern): the frame-N hit if
        it lies within WINDOW of the seed, otherwise the hit of frame N + 1
        (seed time 32 or more) or N - 1 (below) if that does."""
        h = self.hit(frame, row, column, view)
        other = frame + 1 if h.raw >= 32 else frame - 1
        slots = []
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                chosen = None
                for number in (frame, other):
                    g = self.hit(number, row + dr, column + dc, view)
                    if g is not None and abs(64 * (number - frame) + g.raw - h.raw) <= self.window:
                        chosen = (g.energy, 64 * (number - frame) + g.corrected, g.pattern)
                        break
                slots.append(chosen)
        return slots

    def seeds(self, view):
        """Seeds of the viewed band, as {port: Seed}. Engine g takes the
        seed of block b of its columns on port 2g + b, and two seeds of one
        engine with the lower position on port 2g (unit interfaces, section
        4.5)."""
        result = {}
        group_columns = shape(self.image)["group_columns"]
        for r in range(self.band_rows):
            row = self.band_rows * view.k + r
            for column in range(self.columns):
                if not self.is_seed(view.frame, row, column, view):
                    continue
                block = (row % 4) // 2 if self.image == 0 else (column % 4) // 2
                port = 2 * (column // group_columns) + block
                assert port not in result
                raw = self.hit(view.frame, row, column, view).raw
                descriptor = pack_descriptor(view.frame, row * self.columns + column, self.cut_set(row),
                                             self.touch(column), raw, view.rows())
                result[port] = Seed(port, descriptor, pack_window(self.capture(view.frame, row, column, view), row))
        for port in range(0, 16, 2):
            if port in result and port + 1 in result and result[port].descriptor > result[port + 1].descriptor:
                result[port], result[port + 1] = result[port + 1], result[port]
                result[port].port, result[port + 1].port = port, port + 1
        return result


class Seed:
    def __init__(self, port, descriptor, window):
        self.port = port
        self.engine = port // 2
        self.descriptor = descriptor
        self.window = window

    def request(self):
        """window_seed as the engine forms it from the descriptor."""
        return request_of(self.descriptor)


def pack_descriptor(frame, position, cut_set, touch, raw, rows):
    return ((frame & 0xFFFFFF) << 37 | position << 29 | cut_set << 26 | touch << 14
            | raw << 8 | rows)


def request_of(descriptor):
    frame = (descriptor >> 37) & 7
    position = (descriptor >> 29) & 0xFF
    raw = (descriptor >> 8) & 0x3F
    return frame << 22 | position << 14 | raw << 8 | descriptor & 0xFF


def pack_slot(slot):
    """{present, pattern, energy 13, relative time 10}"""
    if slot is None:
        return 0
    energy, relative, pattern = slot
    return 1 << 24 | int(pattern) << 23 | energy << 10 | (relative & 0x3FF)


def bank_place(bank_row, row):
    """Window row (dr + 1) that bank row h holds for a seed in this tile
    row, 3 for none. A window row beyond the top or bottom of the tile
    keeps its place in the map with empty entries, since the map follows
    the tile row alone."""
    return (bank_row - row + 1) % 4


def pack_window(slots, row):
    """window_slots answer: twelve entries in bank order and the row map,
    from the nine window slots of a seed in this tile row."""
    value = 0
    for h in range(4):
        place = bank_place(h, row)
        value |= place << (300 + 2 * h)
        if place == 3:
            continue
        for c in range(3):
            value |= pack_slot(slots[3 * place + c]) << (25 * (3 * h + c))
    return value


# ---------------------------------------------------------------------
# Expected outputs
# ---------------------------------------------------------------------

class Delivery:
    """One band at the core input and what it must produce."""

    def __init__(self, tile, items, cycle):
        self.view = View(tile, items, cycle)
        self.cycle = cycle
        self.frame = self.view.frame
        self.k = self.view.k
        self.out = cycle + DESCRIPTOR_LATENCY
        resets = [c for c, item in enumerate(items) if item == RESET]
        # A reset before the descriptors leave clears them, and one before
        # the sweep count leaves clears that.
        self.cleared = any(cycle < r < self.out for r in resets)
        self.sweep_cleared = any(cycle < r < cycle + SWEEP_LATENCY for r in resets)
        self.seeds = {} if self.cleared else tile.seeds(self.view)


def deliveries(tile, items):
    return [Delivery(tile, items, c) for c, item in enumerate(items) if is_band(item)]


class Request:
    def __init__(self, cycle, delivery, seed, delay):
        self.cycle = cycle
        self.delivery = delivery
        self.seed = seed
        self.engine = seed.engine
        self.delay = delay
        self.skipped = False
        self.cleared = False


def plan_requests(items, found, delays, rng):
    """Act as the eight engines: one request per seed, drawn delays cycles
    after its descriptor, at most one request per engine and cycle. A cycle
    that is taken, or that would leave a later seed of the engine without a
    free cycle inside 1 to REACH, moves the request later, then earlier. A
    request whose band stream jumps between the seed's band and the request
    is marked skipped, and one that meets a reset is cleared, as the
    engines are reset with the core."""
    resets = [c for c, item in enumerate(items) if item == RESET]
    queues = {engine: [] for engine in range(8)}
    for delivery in found:
        for port in sorted(delivery.seeds):
            queues[port // 2].append((delivery, delivery.seeds[port]))

    planned = []
    for engine, queue in queues.items():
        taken = set()
        for index, (delivery, seed) in enumerate(queue):
            later = [d.out for d, _ in queue[index + 1:]]
            delay = rng.choice(delays)
            order = list(range(delay, REACH + 1)) + list(range(delay - 1, 0, -1))
            choice = None
            for d in order:
                cycle = delivery.out + d
                if cycle not in taken and fits(taken | {cycle}, later):
                    choice = d
                    break
            if choice is None:
                raise AssertionError(f"engine {engine} cannot serve the seeds of cycle {delivery.cycle} "
                                     f"within {REACH} cycles")
            cycle = delivery.out + choice
            taken.add(cycle)
            request = Request(cycle, delivery, seed, choice)
            request.cleared = any(delivery.out <= r <= cycle + ANSWER for r in resets)
            request.skipped = any(jumps(items, c) for c in range(delivery.cycle + 1, min(cycle, len(items) - 1) + 1))
            planned.append(request)
    return sorted(planned, key=lambda r: (r.cycle, r.engine))


def fits(taken, outs):
    """Every descriptor cycle in outs still finds a free request cycle,
    each taking the earliest."""
    used = set(taken)
    for out in outs:
        free = [t for t in range(out + 1, out + REACH + 1) if t not in used]
        if not free:
            return False
        used.add(free[0])
    return True


# ---------------------------------------------------------------------
# Random tiles
# ---------------------------------------------------------------------

def random_frames(image, first, count, density, rng, thresholds, pattern_threshold=0, energy_range=(1, 40),
                  halo=True, one_hit=False):
    """Random tiles. With one_hit, a hit less than 64 counts after the hit
    of its position in the frame before is left out, as the input rule
    requires."""
    columns = shape(image)["columns"]
    rows = 4 * shape(image)["band_rows"]
    frames = {}
    for frame in range(first, first + count):
        hits = {}
        for row in range(rows):
            for column in range(-1 if halo else 0, columns + 1 if halo else columns):
                if rng.random() < density:
                    energy = rng.randint(*energy_range)
                    raw = rng.randint(0, 63)
                    corrected = raw + rng.randint(-32, 31)
                    before = frames.get(frame - 1, {}).get((row, column))
                    if one_hit and before is not None and raw < before.raw:
                        continue
                    hits[(row, column)] = make_hit(image, row, column, energy, raw, corrected, thresholds,
                                                   pattern_threshold)
        frames[frame] = hits
    return frames


def new_rng(seed):
    if isinstance(seed, str):
        seed = zlib.crc32(seed.encode())
    return random.Random(seed)
