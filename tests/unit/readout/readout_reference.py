# ============================================================================
# readout_reference.py
# Stimulus and expected readout events for the unit testbench
# ============================================================================

import random
from dataclasses import dataclass, field

SWEEP_LAG = 52
# Sweep frames from the last frame of a block to the cluster history's loss
# note of the block
LOSS_NOTE_LAG = 9
PAYLOAD_LIMIT = 1472
LIST_LIMIT = 512
BUFFER_WORDS = 1024
LARGEST_EVENT_WORDS = 368
LENGTH_QUEUE = 16

# Stimulus kinds of tb_readout.v
RECORD, CLUSTER, ACCEPT, SYNC, LOAD, STALL = 0, 1, 2, 3, 4, 5
CONTROL_RESET, CORE_RESET, EVENT_RESET, COUNTER_CLEAR, SETTINGS, HIGH, LOSS, END = 6, 7, 8, 9, 10, 11, 12, 99


@dataclass
class Hit:
    cycle: int
    frame: int
    position: int
    energy: int
    time: int

    def link_record(self):
        index, link = divmod(self.position, 8)
        word = (1 << 35) | ((self.frame % 128) << 28) | (index << 23) | (self.energy << 10) | (self.time << 4)
        return link, word


@dataclass
class Cluster:
    cycle: int
    frame: int
    position: int
    total: int
    pattern: int
    count: int
    mean: int
    flags: int
    lost: bool = False

    def history_record(self):
        return (((self.frame & 0xFFFF) << 52) | (self.position << 44)
                | (self.total << 27) | (self.pattern << 18) | (self.count << 14) | (self.mean << 6)
                | self.flags)


@dataclass
class Scenario:
    first_frame: int = 4000
    readout_frames: int = 2
    prescale: int = 16
    high: int = 8
    hits: list = field(default_factory=list)
    statuses: list = field(default_factory=list)
    clusters: list = field(default_factory=list)
    accepts: list = field(default_factory=list)
    controls: list = field(default_factory=list)
    end_cycle: int = 0

    def frame_cycle(self, frame):
        """First core cycle of a board frame, synchronized from cycle 5."""
        return 5 + 4 * (frame - self.first_frame)

    def lines(self):
        rows = [(0, 100, self.first_frame, 0),
                (5, SYNC, 1, 0),
                (1, SETTINGS, self.readout_frames, self.prescale),
                (1, HIGH, self.high, 0),
                (3, CORE_RESET, 0, 0)]
        for hit in self.hits:
            link, word = hit.link_record()
            rows.append((hit.cycle, RECORD, link, word))
        for cycle, link, word in self.statuses:
            rows.append((cycle, RECORD, link, word))
        for cluster in self.clusters:
            if not cluster.lost:
                rows.append((cluster.cycle, CLUSTER, 0, cluster.history_record()))
        rows.extend(self.loss_notes())
        for cycle, frame in self.accepts:
            rows.append((cycle, ACCEPT, frame, 0))
        rows.extend(self.controls)
        rows.sort(key=lambda row: row[0])
        rows.append((max(self.end_cycle, rows[-1][0] + 1), END, 0, 0))
        return "".join(f"{cycle} {kind} {argument} {value:x}\n" for cycle, kind, argument, value in rows)

    def loss_notes(self):
        """The cluster history's note of every block of four frames: its own
        lost frames in the high nibble and those of the block before."""
        lost = {cluster.frame for cluster in self.clusters if cluster.lost}
        last = max([self.end_cycle] + [cluster.cycle for cluster in self.clusters])
        rows = []
        block = self.first_frame // 4
        while True:
            cycle = self.frame_cycle(4 * block + 3 + SWEEP_LAG + LOSS_NOTE_LAG)
            if cycle > last:
                return rows
            if cycle > 5:
                mask = sum(1 << bit for bit in range(8) if 4 * block - 4 + bit in lost)
                rows.append((cycle, LOSS, block % 64, mask))
            block += 1


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------

def add_hits(scenario, rng, frames, mean, duplicates=0.05, dense=()):
    """Hits of each frame, sent between board frames N and N + 40."""
    busy = {}
    for frame in sorted(frames, key=lambda item: item not in dense):
        positions = list(range(256)) if frame in dense else rng.sample(range(256), min(256, _poisson(rng, mean)))
        for position in positions:
            sends = 2 if rng.random() < duplicates else 1
            for _ in range(sends):
                lowest = scenario.frame_cycle(frame)
                highest = scenario.frame_cycle(frame + 40) - 1
                # Every tower of a dense frame gets its own early slot
                wanted = lowest + 4 * (position // 8) if frame in dense else rng.randint(lowest, highest)
                cycle = _free_cycle(busy.setdefault(position % 8, set()), wanted, 3)
                if cycle > highest:
                    continue
                scenario.hits.append(Hit(cycle, frame, position, rng.randint(1, 8191), rng.randint(0, 63)))
        for link in range(8):
            cycle = _free_cycle(busy.setdefault(link, set()), scenario.frame_cycle(frame + 30) + rng.randint(0, 3), 1)
            word = ((frame % 128) << 28) | (1 << 27)
            scenario.statuses.append((cycle, link, word))


def add_clusters(scenario, rng, frames, mean, dense=(), dense_count=30):
    """Clusters of frame N, written between sweep frames N + 4 and N + 48."""
    taken = set()
    for frame in frames:
        count = dense_count if frame in dense else _poisson(rng, mean)
        for position in rng.sample(range(256), count):
            lowest = scenario.frame_cycle(frame + 4 + SWEEP_LAG)
            highest = scenario.frame_cycle(frame + 12 + SWEEP_LAG)
            cycle = _free_cycle(taken, rng.randint(lowest, highest), 1)
            assert cycle < scenario.frame_cycle(frame + 48 + SWEEP_LAG)
            scenario.clusters.append(Cluster(cycle, frame, position, rng.randint(1, (1 << 17) - 1),
                                             rng.randint(0, 511), rng.randint(1, 9), rng.randint(0, 255),
                                             rng.randint(0, 63)))


def _poisson(rng, mean):
    count, limit, product = 0, pow(2.718281828, -mean), rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def _free_cycle(used, cycle, spacing):
    while any(cycle + offset in used for offset in range(1 - spacing, spacing)):
        cycle += 1
    used.add(cycle)
    return cycle


# ----------------------------------------------------------------------------
# Expected events
# ----------------------------------------------------------------------------

def pack_cluster(offset, cluster):
    return (((offset & 0xFF) << 56) | (cluster.position << 48) | (cluster.total << 31) | (cluster.mean << 23)
            | (cluster.pattern << 14) | (cluster.flags << 8) | (cluster.count << 4))


def pack_hit(hit):
    return (hit.position << 24) | (hit.energy << 11) | (hit.time << 5)


def event_payload(scenario, number, accepted, busy, tower_map, incomplete=False):
    """Payload of one event from the rules of the readout events section.
    A lost cluster of the event's frames sets the history-incomplete flag
    and leaves the other records in place."""
    span = min(scenario.readout_frames, 3)
    records = []
    lost = False
    if not incomplete:
        chosen = [cluster for cluster in scenario.clusters if abs(cluster.frame - accepted) <= span]
        kept = [cluster for cluster in chosen if not cluster.lost]
        for cluster in sorted(kept, key=lambda item: (item.frame, item.position)):
            records.append((8, pack_cluster(cluster.frame - accepted, cluster)))
        lost = len(kept) < len(chosen)
    hits = []
    if tower_map and not incomplete:
        first = {}
        for hit in sorted(scenario.hits, key=lambda item: item.cycle):
            if hit.frame == accepted and hit.position not in first:
                first[hit.position] = hit
        hits = [first[position] for position in sorted(first)]
    # The collection limit leaves out records in history order, which no
    # scenario here reaches
    assert len(records) + len(hits) <= LIST_LIMIT
    truncated = False
    records += [(4, pack_hit(hit)) for hit in hits]

    body, size = [], 12
    clusters = hit_count = 0
    for width, value in records:
        if size + width > PAYLOAD_LIMIT:
            truncated = True
            break
        size += width
        body.append(value.to_bytes(width, "big"))
        if width == 8:
            clusters += 1
        else:
            hit_count += 1
    flags = int(tower_map) | (int(incomplete or lost) << 1) | (int(busy) << 2) | (int(truncated) << 3)
    header = (number.to_bytes(4, "big") + ((flags << 24) | (accepted & 0xFFFFFF)).to_bytes(4, "big")
              + clusters.to_bytes(2, "big") + hit_count.to_bytes(2, "big"))
    return header + b"".join(body)


def expected(scenario, busy_flags, stalled=False, refused=(), missing=()):
    """Events and the dropped count. With a stalled sink no space is freed.

    Accepts in refused are counted as dropped at arrival, those in missing
    were abandoned by a core reset and are not counted."""
    events, dropped = [], 0
    stored_words = stored_events = 0
    period = max(1, scenario.prescale)
    for number, (_, accepted) in enumerate(scenario.accepts):
        if number in refused:
            dropped += 1
            continue
        if number in missing:
            continue
        payload = event_payload(scenario, number, accepted, busy_flags[number], number % period == 0)
        if stalled:
            if stored_words > BUFFER_WORDS - LARGEST_EVENT_WORDS or stored_events >= LENGTH_QUEUE:
                dropped += 1
                continue
            stored_words += len(payload) // 4
            stored_events += 1
        events.append(payload)
    return events, dropped


def without_records(payload):
    """The same event with the history-incomplete flag and no records."""
    flags = payload[4] | 2
    return payload[:4] + bytes([flags]) + payload[5:8] + bytes(4)


def parse(output):
    events, accepts, highs, commits, values = [], [], [], [], {}
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "EVENT":
            events.append(bytes.fromhex(words[2]))
        elif words[0] == "ACCEPT":
            accepts.append((int(words[1]), int(words[2]), int(words[3])))
        elif words[0] == "HIGH":
            highs.append((int(words[1]), int(words[2])))
        elif words[0] == "COMMIT":
            commits.append((int(words[1]), int(words[2])))
        elif words[0] in ("DROPPED", "EVENTS"):
            values[words[0]] = int(words[1])
    return events, accepts, highs, commits, values


def standard(seed, frames=200, hit_mean=6.0, cluster_mean=2.0, accept_every=None, readout_frames=2,
             prescale=4):
    """Steady traffic with accepts spread over the run."""
    rng = random.Random(seed)
    scenario = Scenario(readout_frames=readout_frames, prescale=prescale)
    base = scenario.first_frame
    window = range(base + 60, base + 60 + frames)
    add_hits(scenario, rng, window, hit_mean)
    add_clusters(scenario, rng, window, cluster_mean)
    step = accept_every or 40
    for accepted in range(base + 80, base + 40 + frames, step):
        scenario.accepts.append((scenario.frame_cycle(accepted + rng.randint(2, 30)), accepted))
    scenario.end_cycle = scenario.frame_cycle(base + frames + 300)
    return scenario, rng
