# =====================================================================
# spec_reference.py
# Clustering rules of the specification for the unit benches
# =====================================================================

from dataclasses import dataclass

OFFSETS = [(dr, dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)]


# ---------------------------------------------------------------------
# Geometry (specification section 3.2, map section 5.1)
# ---------------------------------------------------------------------

@dataclass(frozen=True)
class Tile:
    image: int
    rows: int
    columns: int
    band_rows: int
    engine_columns: int

    def position(self, row, column):
        return self.columns * row + column

    def row_column(self, position):
        return divmod(position, self.columns)

    def band(self, row):
        return row // self.band_rows

    def engine(self, column):
        return column // self.engine_columns

    def cut_set(self, row):
        return 0 if self.image == 0 else row

    def in_rows(self, row):
        return 0 <= row < self.rows

    def is_core(self, row, column):
        return self.in_rows(row) and 0 <= column < self.columns

    def is_halo(self, column):
        return column in (-1, self.columns)

    def entry_place(self, entry, band):
        """(row, column) that band stream entry `entry` carries in band
        `band`, or None for an unused halo RAM."""
        if entry < 64:
            link, ram = divmod(entry, 8)
            index = 8 * band + ram
            return self.row_column(8 * index + link)
        side, ram = divmod(entry - 64, 4)
        if ram >= self.band_rows:
            return None
        return self.band_rows * band + ram, (-1 if side == 0 else self.columns)

    def band_places(self, band):
        return {place: entry for entry in range(72)
                if (place := self.entry_place(entry, band)) is not None}


BARREL = Tile(image=0, rows=16, columns=16, band_rows=4, engine_columns=2)
ENDCAP = Tile(image=1, rows=8, columns=32, band_rows=2, engine_columns=4)
TILES = {0: BARREL, 1: ENDCAP}


# ---------------------------------------------------------------------
# Hits and entries (sections 5.1, 6.1, 6.2)
# ---------------------------------------------------------------------

@dataclass(frozen=True)
class Hit:
    frame: int
    row: int
    column: int
    energy: int
    raw: int
    corrected: int = 0
    eligible: bool = True
    pattern: bool = True

    @property
    def absolute(self):
        return 64 * self.frame + self.raw


def entry_bits(hit):
    """29-bit band stream entry of a present hit."""
    return ((1 << 28) | (hit.energy << 15) | (hit.raw << 9) | ((hit.corrected + 32) << 2)
            | (int(hit.eligible) << 1) | int(hit.pattern))


def entry_fields(value):
    return dict(present=value >> 28 & 1, energy=value >> 15 & 0x1FFF, raw=value >> 9 & 0x3F,
                corrected=(value >> 2 & 0x7F) - 32, eligible=value >> 1 & 1, pattern=value & 1)


def beats(hit, other):
    if hit.energy != other.energy:
        return hit.energy > other.energy
    return (hit.row, hit.column, hit.frame) < (other.row, other.column, other.frame)


def within(hit, other, window):
    return abs(hit.absolute - other.absolute) <= window


# ---------------------------------------------------------------------
# Boundary hits, seeds and window (sections 6.3 to 6.5)
# ---------------------------------------------------------------------

class Map:
    """Hits by (frame, row, column), for the frames that the core saw, and
    the halo codes of the seed test by (frame, side): (early code received,
    code sent), 3 where the map store holds none (section 5.3)."""

    def __init__(self, tile, hits=(), codes=None):
        self.tile = tile
        self.hits = {}
        self.codes = dict(codes or {})
        for hit in hits:
            self.add(hit)

    def add(self, hit):
        key = (hit.frame, hit.row, hit.column)
        assert key not in self.hits, f"two hits at {key}"
        self.hits[key] = hit

    def code(self, frame, side):
        return self.codes.get((frame, side), (3, 3))

    def at(self, frame, row, column):
        return self.hits.get((frame, row, column))

    def frames(self):
        return sorted({frame for frame, _, _ in self.hits})


def boundary(hits, frame, row, column, window):
    """Boundary hit of the edge between `frame` and `frame` + 1."""
    early = hits.at(frame, row, column)
    if early is not None and 64 - early.raw <= window:
        return early
    late = hits.at(frame + 1, row, column)
    if late is not None and late.raw < window:
        return late
    return None


def across(hits, seed, row, column, window):
    """Hits of frames N - 1 and N + 1 at one position that a frame-N hit
    compares with, in the order that the window prefers them."""
    found = []
    before = boundary(hits, seed.frame - 1, row, column, window)
    if before is not None and before.frame == seed.frame - 1 and within(seed, before, window):
        found.append(before)
    after = boundary(hits, seed.frame, row, column, window)
    if after is not None and after.frame == seed.frame + 1 and within(seed, after, window):
        found.append(after)
    return found


def halo_side(tile, column):
    return 0 if column == -1 else 1 if column == tile.columns else None


def wins(hits, hit, other):
    """Order of section 6.2, with the ownership rule of section 4.6 between
    an edge hit and a halo hit. The eligible bit of a halo entry is its
    priority bit (section 5.1)."""
    side = halo_side(hits.tile, other.column)
    if side is not None:
        own = hits.code(hit.frame, side)[1]
        received = hits.code(other.frame, side)[0]
        if received == 2 and own != 2:
            return True
        if own == 2 and received != 2 and other.eligible:
            return False
    return beats(hit, other)


def is_seed(hits, hit, window):
    tile = hits.tile
    if not hit.eligible or not tile.is_core(hit.row, hit.column):
        return False
    # A hit meets the other frame across an edge only as the boundary hit
    # of its own position (section 6.3)
    sides = {hit.frame - 1: boundary(hits, hit.frame - 1, hit.row, hit.column, window) is hit,
             hit.frame + 1: boundary(hits, hit.frame, hit.row, hit.column, window) is hit}
    for dr, dc in OFFSETS:
        row, column = hit.row + dr, hit.column + dc
        if not tile.in_rows(row):
            continue
        same = hits.at(hit.frame, row, column)
        if same is not None and same is not hit and not wins(hits, hit, same):
            return False
        if any(sides[other.frame] and not wins(hits, hit, other)
               for other in across(hits, hit, row, column, window)):
            return False
    return True


def band_codes(hits, frame):
    """band_codes that come with every band of `frame`: per side s, bits
    4 s + 3 : 4 s = {sent 2, early 2} of frame, then of frame - 1."""
    value = 0
    for side in (0, 1):
        bits = []
        for number in (frame - 1, frame):
            early, sent = hits.code(number, side)
            bits += [early == 2, sent == 2]
        value |= sum(int(bit) << place for place, bit in enumerate(bits)) << (4 * side)
    return value


def seeds_of(hits, frame, window):
    found = [hit for (number, _, _), hit in hits.hits.items()
             if number == frame and is_seed(hits, hit, window)]
    return sorted(found, key=lambda hit: hits.tile.position(hit.row, hit.column))


def window_hits(hits, seed, window):
    """In-window hit of each window slot 3 (dr + 1) + (dc + 1), or None."""
    tile = hits.tile
    slots = []
    for dr, dc in OFFSETS:
        row, column = seed.row + dr, seed.column + dc
        chosen = None
        if (dr, dc) == (0, 0):
            chosen = seed
        elif tile.in_rows(row):
            same = hits.at(seed.frame, row, column)
            if same is not None and within(seed, same, window):
                chosen = same
            else:
                chosen = next(iter(across(hits, seed, row, column, window)), None)
        slots.append(chosen)
    return slots


# ---------------------------------------------------------------------
# Descriptor and window answer (unit interfaces, section 4.5)
# ---------------------------------------------------------------------

def touch_mask(tile, row, column):
    links = halo = edge = 0
    for dr, dc in OFFSETS:
        r, c = row + dr, column + dc
        if not tile.in_rows(r):
            continue
        if 0 <= c < tile.columns:
            links |= 1 << (c % 8)
        elif c == -1:
            halo |= 1
        elif c == tile.columns:
            halo |= 2
    if column == 0:
        edge |= 1
    if column == tile.columns - 1:
        edge |= 2
    return edge << 10 | halo << 8 | links


def rows_field(tile, band, before=True, after=True):
    """Rows field of a seed in `band` of a steady stream, where frame N - 1
    was delivered if `before` and frame N + 1 if `after`."""
    above = band > 0
    below = band < tile.rows // tile.band_rows - 1
    bits = [above, below, after, after and above, after and below,
            before, before and above, before and below]
    return sum(int(bit) << place for place, bit in enumerate(bits))


def descriptor(tile, seed, rows):
    return ((seed.frame & 0xFFFFFF) << 37 | tile.position(seed.row, seed.column) << 29
            | tile.cut_set(seed.row) << 26 | touch_mask(tile, seed.row, seed.column) << 14
            | seed.raw << 8 | rows)


def split_descriptor(value):
    return dict(frame=value >> 37, position=value >> 29 & 0xFF, cut_set=value >> 26 & 7,
                touch=value >> 14 & 0xFFF, raw=value >> 8 & 0x3F, rows=value & 0xFF)


def window_request(descriptor_value):
    """window_seed of the engine for a descriptor."""
    fields = split_descriptor(descriptor_value)
    return ((fields["frame"] & 7) << 22 | fields["position"] << 14 | fields["raw"] << 8
            | fields["rows"])


def relative_time(hit, frame):
    return 64 * (hit.frame - frame) + hit.corrected


def row_map(seed_row):
    places = [3, 3, 3, 3]
    for dr in (-1, 0, 1):
        places[(seed_row + dr) % 4] = dr + 1
    return sum(place << (2 * h) for h, place in enumerate(places))


def pack_slots(seed_row, slots):
    """308-bit window answer from window slots given as (present, pattern,
    energy, relative) or None: row map in bits 307:300, entry 3 h + c of
    bank row h and window column c below it."""
    places = row_map(seed_row)
    value = places << 300
    for h in range(4):
        place = places >> (2 * h) & 3
        if place == 3:
            continue
        for c in range(3):
            slot = slots[3 * place + c]
            if slot is not None:
                _, pattern, energy, relative = slot
                value |= (1 << 24 | pattern << 23 | energy << 10 | (relative & 0x3FF)) << (25 * (3 * h + c))
    return value


def pack_answer(seed, hits):
    """Window answer of a seed from its in-window hits."""
    slots = [None if hit is None else (1, int(hit.pattern), hit.energy, relative_time(hit, seed.frame))
             for hit in hits]
    return pack_slots(seed.row, slots)


def unpack_answer(value):
    """Window slots of an answer: (present, pattern, energy, relative) or None."""
    places = value >> 300 & 0xFF
    slots = [None] * 9
    for h in range(4):
        place = places >> (2 * h) & 3
        if place == 3:
            continue
        for c in range(3):
            entry = value >> (25 * (3 * h + c)) & ((1 << 25) - 1)
            if entry >> 24:
                relative = entry & 0x3FF
                relative -= 1024 if relative >= 512 else 0
                slots[3 * place + c] = (1, entry >> 23 & 1, entry >> 10 & 0x1FFF, relative)
    return slots


# ---------------------------------------------------------------------
# Cluster quantities and flags (sections 6.6, 6.7)
# ---------------------------------------------------------------------

def reciprocal(m):
    return ((1 << 27) + m) // (2 * m)


def mean_time(numerator, total):
    k = total.bit_length() - 1
    m = total >> (k - 9) if k >= 9 else total << (9 - k)
    mean = (numerator * reciprocal(m) + (1 << (16 + k))) >> (17 + k)
    return max(-128, min(127, mean))


@dataclass
class Cuts:
    late_threshold: int = 16
    energy_cut: tuple = (500,) * 8
    narrow_count: tuple = (3,) * 8
    narrow_fraction: tuple = (40,) * 8


def cluster_of(slots, seed_energy, cut_set, cuts):
    """(sum, pattern, count, mean, flags) of slots given as
    (present, pattern, energy, relative) tuples or None."""
    total = numerator = pattern = 0
    for place, slot in enumerate(slots):
        if slot is None:
            continue
        _, bit, energy, relative = slot
        total += energy
        numerator += energy * relative
        pattern |= bit << place
    count = bin(pattern).count("1")
    mean = mean_time(numerator, total)
    late = mean >= cuts.late_threshold
    narrow = (count <= cuts.narrow_count[cut_set]
              and 64 * seed_energy >= cuts.narrow_fraction[cut_set] * total)
    energy_flag = total >= cuts.energy_cut[cut_set]
    flags = int(late) << 2 | int(narrow) << 1 | int(energy_flag)
    return total, pattern, count, mean, flags


def cluster_word(fields, total, pattern, count, mean, flags):
    """85-bit cluster record of section 4.6 of the unit interfaces."""
    return ((fields["frame"] & 0xFFFFFF) << 61 | fields["position"] << 53 | total << 36
            | pattern << 27 | count << 23 | (mean & 0xFF) << 15 | flags << 12 | fields["touch"])


def split_cluster(value):
    mean = value >> 15 & 0xFF
    return dict(frame=value >> 61, position=value >> 53 & 0xFF, sum=value >> 36 & 0x1FFFF,
                pattern=value >> 27 & 0x1FF, count=value >> 23 & 0xF,
                mean=mean - 256 if mean >= 128 else mean, flags=value >> 12 & 7, touch=value & 0xFFF)


# ---------------------------------------------------------------------
# Engine queue and drain deadline (section 6.9)
# ---------------------------------------------------------------------

def drain(arrivals):
    """arrivals: [(capture count, frame, key), ...] in queue order. Returns
    {key: start count or None for a drop}."""
    outcome = {}
    free = None
    for capture, frame, key in arrivals:
        start = capture + 1 if free is None else max(free, capture + 1)
        if start > 4 * frame + 8:
            outcome[key] = None
            continue
        outcome[key] = start
        free = start + 1
    return outcome
