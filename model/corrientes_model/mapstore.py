# ======================================================================
# mapstore.py  Tower map, frame tags, overrun, flush and status
# ======================================================================

from dataclasses import dataclass, field

from .timing import MAP_WRITE_NS, map_read_time


@dataclass(frozen=True)
class MapHit:
    frame: int
    row: int
    column: int
    energy: int
    raw_time: int
    corrected_time: int
    seed_eligible: bool = False
    pattern: bool = False

    @property
    def absolute_time(self):
        return 64 * self.frame + self.raw_time


@dataclass
class RelayHit:
    frame: int
    row: int
    energy: int
    raw_time: int
    slot: int
    written: object


@dataclass
class EpochMap:
    epoch: object
    hits: dict = field(default_factory=dict)
    link_status: dict = field(default_factory=dict)
    halo_status: dict = field(default_factory=dict)
    halo_early: dict = field(default_factory=dict)
    relay_hits: dict = field(default_factory=lambda: {0: [], 1: []})
    edge_status: dict = field(default_factory=lambda: {0: {}, 1: {}})
    own_codes: dict = field(default_factory=lambda: {0: {}, 1: {}})

    def frame_hits(self, frame):
        return self.hits.get(frame, {})

    # A record written after the status read time reads as missing.
    def link_record(self, frame, link, by=None):
        status = self.link_status.get(frame, {}).get(link)
        if status is None or (by is not None and status[2] > by):
            return None
        return status

    def link_valid(self, frame, link, by=None):
        status = self.link_record(frame, link, by)
        return bool(status and status[0])

    def link_late(self, frame, link, by=None):
        status = self.link_record(frame, link, by)
        return bool(status and status[1])

    def halo_code(self, frame, side, by=None):
        """Final code of a halo side, 3 without a record."""
        status = self.halo_status.get(frame, {}).get(side)
        if status is None or (by is not None and status[1] > by):
            return 3
        return status[0]

    def early_code(self, frame, side, by=None, missing=3):
        """Code received in the frame's deadline superframe, `missing` without a record."""
        status = self.halo_early.get(frame, {}).get(side)
        if status is None or (by is not None and status[1] > by):
            return missing
        return status[0]

    def own_code(self, frame, side):
        """Code that the board's own relay sent toward that side, which the
        frame's early status record carries into the map store."""
        return self.own_codes[side].get(frame, 3)


@dataclass
class MapStoreResult:
    maps: list
    overrun_times: list
    discarded: int
    double_times: dict
    halo_double_times: dict


def restore_frame(current, frame):
    """Full frame number from its low 7 bits, at most 127 frames back."""
    return current - ((current - frame) % 128)


def map_entry(frame, row, column, energy, raw_time, offset, seed_threshold, pattern_threshold):
    """Entry as the writer forms it, with the settings of the load in force.

    seed_threshold is None for halo towers, which are never seeds."""
    eligible = seed_threshold is not None and energy >= max(seed_threshold, 1)
    return MapHit(frame, row, column, energy, raw_time, raw_time + offset,
                  seed_eligible=eligible, pattern=energy >= pattern_threshold)


def keep_first(store, hit):
    """Write the entry unless the tower already holds a hit of this frame."""
    entries = store.hits.setdefault(hit.frame, {})
    if (hit.row, hit.column) in entries:
        return False
    entries[(hit.row, hit.column)] = hit
    return True


def build_maps(board, geometry, link_results, halo_results):
    """Apply every record to the map of the epoch that is live when it reaches the map store."""
    maps = {epoch.number: EpochMap(epoch=epoch) for epoch in board.epochs}
    records = []
    for result in link_results:
        for hit in result.hits:
            records.append((hit.arrived, 1, "hit", hit))
        for status in result.statuses:
            records.append((status.arrived, 0, "status", status))
    for side, result in enumerate(halo_results):
        for hit in result.hits:
            records.append((hit.arrived, 1, "halo hit", hit))
        for status in result.statuses:
            records.append((status.arrived, 0, "halo status", status))
    records.sort(key=lambda item: (item[0], item[1]))

    overruns = []
    discarded = 0
    double_times = {link: [] for link in range(8)}
    halo_double_times = {0: [], 1: []}
    for arrived, _, kind, record in records:
        epoch = board.epoch_at(arrived)
        if epoch is None or epoch.flushing(arrived):
            discarded += 1
            continue
        frame = restore_frame(epoch.frame_at(arrived), record.frame)
        if frame < epoch.first_normal_frame:
            discarded += 1
            continue
        config = board.config.at(arrived)
        store = maps[epoch.number]
        written = arrived + MAP_WRITE_NS

        # Overrun is judged at the port against the read strobe. The write
        # lands four cycles after the port and band 0 is read three cycles
        # after the strobe, so a hit that passes is in the RAM before its read.
        if kind in ("hit", "halo hit"):
            read = epoch.stimulus_time(map_read_time(frame, config.send_window, config.pin_offset,
                                                     config.map_read))
            if arrived >= read:
                overruns.append(arrived)
                continue

        if kind == "hit":
            position = geometry.position_of(record.link, record.index)
            row, column = geometry.row_column(position)
            hit = map_entry(frame, row, column, record.energy, record.time, config.time_offset[position],
                            config.seed_threshold[geometry.cut_set(row)], config.pattern_threshold)
            if not keep_first(store, hit):
                double_times[record.link].append(arrived)
                continue
            for side in (0, 1):
                if column == geometry.edge_column(side):
                    store.relay_hits[side].append(RelayHit(frame, row, record.energy, record.time,
                                                           record.slot, written))
        elif kind == "status":
            store.link_status.setdefault(frame, {})[record.link] = (record.valid, record.late, written)
            for side in (0, 1):
                if record.link == geometry.edge_link(side):
                    store.edge_status[side][frame] = record.valid
        elif kind == "halo hit":
            hit = map_entry(frame, record.row, geometry.halo_column(record.side), record.energy, record.time,
                            config.halo_offset[16 * record.side + record.row], None, config.pattern_threshold)
            if not keep_first(store, hit):
                halo_double_times[record.side].append(arrived)
        else:
            table = store.halo_status if record.final else store.halo_early
            table.setdefault(frame, {})[record.side] = (record.code, written)
    return MapStoreResult(maps=[maps[epoch.number] for epoch in board.epochs],
                          overrun_times=overruns, discarded=discarded, double_times=double_times,
                          halo_double_times=halo_double_times)
