# ======================================================================
# clustering.py  Seed test, window capture, cluster quantities and flags
# ======================================================================

from dataclasses import dataclass, field

from .timing import RECIP

OFFSETS = [(row_offset, column_offset) for row_offset in (-1, 0, 1) for column_offset in (-1, 0, 1)]


def order_key(hit):
    """Smaller key beats: higher energy, then lower (row, column, frame)."""
    return (-hit.energy, hit.row, hit.column, hit.frame)


def beats(hit, other):
    return order_key(hit) < order_key(other)


def in_window(hit, other, window):
    return abs(other.absolute_time - hit.absolute_time) <= window


# ----------------------------------------------------------------------
# Boundary hits
# ----------------------------------------------------------------------

def boundary_hit(earlier, later, window):
    """Boundary hit of one position for the edge between two frames.

    The earlier frame's hit wins, so of a close pair across the edge the
    later hit is never compared or captured across it."""
    if earlier is not None and 64 - earlier.raw_time <= window:
        return earlier
    if later is not None and later.raw_time < window:
        return later
    return None


def cross_edge_hits(hit, frames, row, column, window):
    """Hits of frames N - 1 and N + 1 at one position that the seed test and
    the window of a frame-N hit may use."""
    frame = hit.frame

    def at(number):
        return frames.get(number, {}).get((row, column))

    found = []
    before = boundary_hit(at(frame - 1), at(frame), window)
    if before is not None and before.frame == frame - 1 and in_window(hit, before, window):
        found.append(before)
    after = boundary_hit(at(frame), at(frame + 1), window)
    if after is not None and after.frame == frame + 1 and in_window(hit, after, window):
        found.append(after)
    return found


# ----------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------

class EdgeCodes:
    """Codes that decide comparisons across a tile edge (ownership rule).

    own: code that the board sent toward a side for a frame; received: early
    code that it received from that side. The early status record of a
    frame carries both, and a comparison of two hits, the earlier of frame
    M, reads them as the map store holds them at codes_taken(M + 1)."""

    def __init__(self, epoch_map, codes_taken, priority_min):
        self.epoch_map = epoch_map
        self.codes_taken = codes_taken
        self.priority_min = priority_min

    def taken_by(self, frame):
        return None if self.codes_taken is None else self.codes_taken(frame)

    def own(self, frame, side, by):
        if self.epoch_map.early_code(frame, side, by, missing=None) is None:
            return 3
        return self.epoch_map.own_code(frame, side)

    def received(self, frame, side, by):
        return self.epoch_map.early_code(frame, side, by)

    def edge_beats(self, edge_hit, halo_hit, side):
        by = self.taken_by(min(edge_hit.frame, halo_hit.frame) + 1)
        own = self.own(edge_hit.frame, side, by)
        received = self.received(halo_hit.frame, side, by)
        if received == 2 and own != 2:
            return True
        if own == 2 and received != 2 and halo_hit.energy >= self.priority_min:
            return False
        return beats(edge_hit, halo_hit)

    def both_ways(self, frame, side):
        by = self.taken_by(frame + 1)
        return self.own(frame, side, by) == 2 and any(self.received(other, side, by) == 2
                                                      for other in (frame - 1, frame, frame + 1))


def is_seed(hit, frames, geometry, window, edge_codes=None):
    """frames: {frame: {(row, column): MapHit}} holding N - 1, N and N + 1.

    A hit meets the other frame across an edge only as the boundary hit of
    its own position, so the later hit of a close pair is compared with no
    hit of the earlier frame."""
    if not hit.seed_eligible:
        return False

    def at(number):
        return frames.get(number, {}).get((hit.row, hit.column))

    crosses = {hit.frame - 1: boundary_hit(at(hit.frame - 1), hit, window) is hit,
               hit.frame + 1: boundary_hit(hit, at(hit.frame + 1), window) is hit}
    for row_offset, column_offset in OFFSETS:
        row, column = hit.row + row_offset, hit.column + column_offset
        if not geometry.in_tile(row, column):
            continue
        side = geometry.side_of_halo_column(column)
        if side is not None and edge_codes is not None:
            def wins(other):
                return edge_codes.edge_beats(hit, other, side)
        else:
            def wins(other):
                return beats(hit, other)
        same_frame = frames.get(hit.frame, {}).get((row, column))
        if same_frame is not None and same_frame is not hit and not wins(same_frame):
            return False
        for other in cross_edge_hits(hit, frames, row, column, window):
            if crosses[other.frame] and not wins(other):
                return False
    return True


def capture_window(seed, frames, geometry, window):
    """The in-window hit of each of the nine positions, slot 3 (dr + 1) + (dc + 1)."""
    slots = []
    for row_offset, column_offset in OFFSETS:
        row, column = seed.row + row_offset, seed.column + column_offset
        if (row_offset, column_offset) == (0, 0):
            slots.append(seed)
            continue
        chosen = None
        if geometry.in_tile(row, column):
            same_frame = frames.get(seed.frame, {}).get((row, column))
            if same_frame is not None and in_window(seed, same_frame, window):
                chosen = same_frame
            else:
                chosen = next(iter(cross_edge_hits(seed, frames, row, column, window)), None)
        slots.append(chosen)
    return slots


# ----------------------------------------------------------------------
# Cluster quantities
# ----------------------------------------------------------------------

def mean_time(numerator, total):
    """Energy-weighted mean through the reciprocal table, clamped to 8 bits."""
    exponent = total.bit_length() - 1
    if exponent >= 9:
        mantissa = total >> (exponent - 9)
    else:
        mantissa = total << (9 - exponent)
    product = numerator * RECIP[mantissa] + (1 << (16 + exponent))
    mean = product >> (17 + exponent)
    return max(-128, min(127, mean))


def relative_time(hit, frame):
    return 64 * (hit.frame - frame) + hit.corrected_time


@dataclass
class Cluster:
    frame: int
    position: int
    row: int
    column: int
    cut_set: int
    total: int
    pattern: int
    count: int
    mean: int
    numerator: int
    flags: dict
    window: list = field(repr=False, default=None)

    def is_candidate(self, class0_mask):
        for bit, name in enumerate(("late", "narrow", "energy")):
            if (class0_mask >> bit) & 1 and not self.flags[name]:
                return False
        return True

    def as_dict(self):
        return {
            "frame": self.frame, "position": self.position, "row": self.row, "column": self.column,
            "sum": self.total, "pattern": self.pattern, "count": self.count, "mean": self.mean,
            "flags": dict(self.flags),
        }


def window_quantities(seed, slots):
    total = 0
    numerator = 0
    pattern = 0
    for slot, hit in enumerate(slots):
        if hit is None:
            continue
        total += hit.energy
        numerator += hit.energy * relative_time(hit, seed.frame)
        if hit.pattern:
            pattern |= 1 << slot
    return total, numerator, pattern


# ----------------------------------------------------------------------
# Flags
# ----------------------------------------------------------------------

def window_status_flags(seed, geometry, epoch_map, status_read=None, edge_codes=None):
    """Status of frames N - 1 to N + 1 as the cluster queue reads it at collection."""
    invalid = False
    incomplete = False
    frames = (seed.frame - 1, seed.frame, seed.frame + 1)
    for row_offset, column_offset in OFFSETS:
        row, column = seed.row + row_offset, seed.column + column_offset
        if not 0 <= row < geometry.rows:
            continue
        side = geometry.side_of_halo_column(column)
        for frame in frames:
            if side is None:
                if not epoch_map.link_valid(frame, geometry.link_of(column), status_read):
                    invalid = True
            else:
                code = epoch_map.halo_code(frame, side, status_read)
                if code == 3:
                    invalid = True
                elif code in (1, 2):
                    incomplete = True
    duplicate = False
    for side in (0, 1):
        if seed.column == geometry.edge_column(side):
            if any(epoch_map.halo_code(frame, side, status_read) == 3 for frame in frames):
                duplicate = True
            if edge_codes is not None and edge_codes.both_ways(seed.frame, side):
                duplicate = True
    return invalid, incomplete, duplicate


def form_cluster(seed, slots, geometry, config, epoch_map, status_read=None, edge_codes=None):
    cut_set = geometry.cut_set(seed.row)
    total, numerator, pattern = window_quantities(seed, slots)
    count = bin(pattern).count("1")
    mean = mean_time(numerator, total)
    invalid, incomplete, duplicate = window_status_flags(seed, geometry, epoch_map, status_read, edge_codes)
    flags = {
        "late": mean >= config.late_threshold,
        "narrow": count <= config.narrow_count[cut_set]
                  and 64 * seed.energy >= config.narrow_fraction[cut_set] * total,
        "energy": total >= config.energy_cut[cut_set],
        "invalid_touch": invalid,
        "incomplete_halo": incomplete,
        "possible_duplicate": duplicate,
    }
    return Cluster(frame=seed.frame, position=geometry.position(seed.row, seed.column), row=seed.row,
                   column=seed.column, cut_set=cut_set, total=total, pattern=pattern, count=count,
                   mean=mean, numerator=numerator, flags=flags, window=slots)


# ----------------------------------------------------------------------
# One frame
# ----------------------------------------------------------------------

@dataclass
class SeedWindow:
    frame: int
    position: int
    row: int
    column: int
    band: int
    engine: int
    capture_cycle: int
    cluster: Cluster


def find_seeds(frame, epoch_map, geometry, config, status_read=None, codes_taken=None):
    """Seed windows of one frame, in band and position order. codes_taken(M)
    is the time at which the halo codes are taken with the map read of M."""
    frames = {number: epoch_map.frame_hits(number) for number in (frame - 1, frame, frame + 1)}
    edge_codes = EdgeCodes(epoch_map, codes_taken, config.relay_priority_min)
    seeds = []
    for (row, column), hit in frames[frame].items():
        if not geometry.is_core(row, column):
            continue
        if not is_seed(hit, frames, geometry, config.window, edge_codes):
            continue
        slots = capture_window(hit, frames, geometry, config.window)
        cluster = form_cluster(hit, slots, geometry, config, epoch_map, status_read, edge_codes)
        band = geometry.band_of(row)
        seeds.append(SeedWindow(frame=frame, position=cluster.position, row=row, column=column, band=band,
                                engine=geometry.engine_of(column), capture_cycle=4 * frame + band,
                                cluster=cluster))
    seeds.sort(key=lambda seed: (seed.band, seed.position))
    return seeds
