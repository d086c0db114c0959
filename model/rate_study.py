#!/usr/bin/env python3
# ======================================================================
# rate_study.py  Model runs at the rated hit rate
# ======================================================================

import argparse
import json
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from corrientes_model import Stimulus, run_pair, timing  # noqa: E402
from corrientes_model.board import BoardTimeline  # noqa: E402
from corrientes_model.inputs import parse_stimulus  # noqa: E402
from corrientes_model.mapstore import EpochMap, RelayHit  # noqa: E402
from corrientes_model.neighbor import run_relay  # noqa: E402

BUILD = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model")

ROWS = 16
COLUMNS = 16
TOWERS = ROWS * COLUMNS
HITS_PER_FRAME = 8.0            # 250 M hits/s on 256 towers
SEND_WINDOWS = (20, 24, 28)
RELAY_PRIORITY_MIN = 50
SYNC_FRAME = 32
FIRST_FRAME = 1400              # links lock at frame 1320 at the latest
ACCEPT_SPACING_NS = 5000        # 200 kHz
ACCEPT_DELAY_NS = 2400          # after the start of the accepted frame

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

def hit_energies(rng, count):
    return np.minimum(8191, 20 + rng.exponential(150.0, count)).astype(np.int64)


def poisson_hits(rng, first, frames, columns):
    """Every tower hit with probability 1/32 per frame, at most once."""
    cells = frames * ROWS * columns
    probability = HITS_PER_FRAME / TOWERS
    expected = cells * probability
    gaps = rng.geometric(probability, int(expected + 10 * np.sqrt(expected) + 100))
    index = np.cumsum(gaps) - 1
    while index[-1] < cells:
        more = rng.geometric(probability, int(0.01 * expected) + 100)
        index = np.concatenate([index, index[-1] + np.cumsum(more)])
    index = index[index < cells]
    frame, position = np.divmod(index, ROWS * columns)
    row, column = np.divmod(position, columns)
    count = len(index)
    return {"frame": first + frame, "row": row, "column": column,
            "energy": hit_energies(rng, count), "time": rng.integers(0, 64, count)}


SHOWER_OFFSETS = [(dr, dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)]


def shower_hits(rng, first, frames, columns, showers_per_frame, neighbor_probability=0.5):
    """Showers centred anywhere on the tile and one column beyond it.

    The centre tower is always hit, each neighbor with the given
    probability, all in the centre's frame within 1.5 ns of its time.
    Two showers on one tower and frame keep the larger hit.
    """
    count = rng.poisson(showers_per_frame * frames)
    frame = rng.integers(0, frames, count)
    centre_row = rng.integers(0, ROWS, count)
    centre_column = rng.integers(-1, columns + 1, count)
    centre_energy = 60 + rng.exponential(300.0, count)
    centre_time = rng.integers(0, 64, count)

    parts = []
    for row_offset, column_offset in SHOWER_OFFSETS:
        if (row_offset, column_offset) == (0, 0):
            chosen = np.ones(count, bool)
            share = np.ones(count)
            jitter = np.zeros(count, np.int64)
        else:
            chosen = rng.random(count) < neighbor_probability
            share = rng.uniform(0.05, 0.6, count)
            jitter = rng.integers(-3, 4, count)
        row = centre_row + row_offset
        column = centre_column + column_offset
        inside = chosen & (row >= 0) & (row < ROWS) & (column >= 0) & (column < columns)
        parts.append((frame[inside], row[inside], column[inside],
                      np.maximum(1, (centre_energy * share)[inside]).astype(np.int64),
                      np.clip(centre_time + jitter, 0, 63)[inside]))
    frame, row, column, energy, moment = (np.concatenate(values) for values in zip(*parts))

    # one hit per tower and frame
    key = (frame * ROWS + row) * columns + column
    order = np.lexsort((-energy, key))
    key = key[order]
    keep = np.ones(len(key), bool)
    keep[1:] = key[1:] != key[:-1]
    order = order[keep]
    return {"frame": first + frame[order], "row": row[order], "column": column[order],
            "energy": np.minimum(8191, energy[order]), "time": moment[order]}


def shower_rate(rng, kind, columns):
    """Showers per frame that give 8 hits per frame per 256 towers."""
    if KINDS[kind] is None:
        return None
    trial = HITS_PER_FRAME / (1 + 8 * KINDS[kind]) * columns / COLUMNS
    sample = shower_hits(rng, 0, 100000, columns, trial, KINDS[kind])
    measured = len(sample["frame"]) / 100000
    return trial * HITS_PER_FRAME * columns / COLUMNS / measured


# Arrival kinds: uniform, and showers of 3 or 5 hits on average
KINDS = {"poisson": None, "shower3": 0.25, "shower5": 0.5}


def generate(kind, rng, first, frames, columns, showers_per_frame=None):
    if KINDS[kind] is None:
        return poisson_hits(rng, first, frames, columns)
    return shower_hits(rng, first, frames, columns, showers_per_frame, KINDS[kind])


def select(hits, mask):
    return {name: values[mask] for name, values in hits.items()}


# ----------------------------------------------------------------------
# Digitizer send order
# ----------------------------------------------------------------------

def hit_slot_index(slot):
    """Index among hit slots of the first hit slot at or after a slot."""
    period, place = np.divmod(slot, 24)
    return 23 * period + np.maximum(place - 1, 0)


def slot_of_index(index):
    period, place = np.divmod(index, 23)
    return 24 * period + 1 + place


def send_slots(frame, moment, position, last_index=-1):
    """Slots of one link's hits, sent in arrival order, one per hit slot.

    A hit arrives at digitizer time 32 N + t / 2 ns and can go out in the
    first slot that begins at or after that instant. Returns the slots in
    the input order and the hit-slot index of the last one sent.
    """
    arrival = 64 * frame + moment
    order = np.lexsort((position, arrival))
    ready = hit_slot_index((3 * arrival[order] + 159) // 160)
    step = np.arange(len(order))
    index = step + np.maximum(np.maximum.accumulate(ready - step), last_index + 1)
    slots = np.empty(len(order), np.int64)
    slots[order] = slot_of_index(index)
    return slots, (int(index[-1]) if len(index) else last_index)


def on_time(slot, frame, send_window):
    return slot <= (6 * (frame + 1 + send_window)) // 5 - 1


def board_frame(slot, frame):
    """Frame that the board reads from the slot and the 5-bit tag."""
    newest = (5 * slot) // 6
    return newest - ((newest - frame % 32) % 32)


def plain_frame(slot, frame):
    return frame


def check_against_model(rng):
    """Cases where the vector forms above and the model's slot rules differ."""
    problems = []
    frame = rng.integers(1000, 100000, 5000)
    moment = rng.integers(0, 64, 5000)
    for value, offset in zip(frame.tolist(), moment.tolist()):
        slot = int(slot_of_index(hit_slot_index(np.int64((3 * (64 * value + offset) + 159) // 160))))
        if float(timing.SLOT_NS * slot) < 32 * value + offset / 2 or slot % 24 == 0:
            problems.append(("ready slot", value, offset))
        if slot < timing.slot_open(value) or timing.hit_frame(slot, value % 32) != value:
            problems.append(("slot frame", value, offset))
        late_slot = slot + int(rng.integers(0, 80))
        if int(board_frame(np.int64(late_slot), np.int64(value))) != timing.hit_frame(late_slot, value % 32):
            problems.append(("tag", value, late_slot))
        for send_window in SEND_WINDOWS:
            if bool(on_time(np.int64(late_slot), np.int64(value), send_window)) != \
                    timing.hit_on_time(late_slot, value, send_window):
                problems.append(("on time", value, late_slot, send_window))
    return problems


# ----------------------------------------------------------------------
# Relay through the model's own composer
# ----------------------------------------------------------------------

def relay_board(end_ns, send_window):
    stimulus = {"image": "barrel", "end_ns": end_ns, "commands": [[32 * SYNC_FRAME, "sync", SYNC_FRAME]],
                "registers": {"SEND_WINDOW": send_window, "RELAY_PRIORITY_MIN": RELAY_PRIORITY_MIN}}
    return BoardTimeline(parse_stimulus(stimulus))


def run_edge_relay(edge, frames, send_window):
    """Relay one edge column; edge holds on-time hits with their slots."""
    end_ns = int(timing.release_time(int(frames[-1]) + 2, send_window, 0))
    board = relay_board(end_ns, send_window)
    epoch_map = EpochMap(epoch=board.epochs[0])
    epoch_map.relay_hits[1] = [RelayHit(int(frame), int(row), int(energy), int(moment), int(slot), None)
                               for frame, row, energy, moment, slot in
                               zip(edge["frame"], edge["row"], edge["energy"], edge["time"], edge["slot"])]
    epoch_map.edge_status[1] = {int(frame): True for frame in frames}
    relay = run_relay(1, board, epoch_map, end_ns)

    codes = {}
    for sent in relay.superframes:
        oldest = timing.reported_first_frame(sent.superframe, send_window)
        for place, code in enumerate(sent.codes):
            codes[oldest + place] = code
    wanted = [codes.get(int(frame)) for frame in frames]
    if any(code is None for code in wanted):
        raise RuntimeError("relay did not report every frame of the run")
    return len(relay.normal_discards), len(relay.priority_discards), np.array(wanted)


def relay_figures(edge, frames, send_window):
    normal, priority, codes = run_edge_relay(edge, frames, send_window)
    priority_hits = int(np.sum(edge["energy"] >= RELAY_PRIORITY_MIN))
    normal_hits = len(edge["energy"]) - priority_hits
    code_two = codes == 2
    around = code_two.copy()
    around[1:] |= code_two[:-1]
    around[:-1] |= code_two[1:]
    return {
        "edge_hits": len(edge["energy"]),
        "edge_rate_mhz": len(edge["energy"]) / (32e-3 * len(frames)),
        "priority_hits": priority_hits,
        "normal_hits": normal_hits,
        "normal_discards": normal,
        "priority_discards": priority,
        "normal_discard_share": normal / max(1, normal_hits),
        "priority_discard_share": priority / max(1, priority_hits),
        "frames": len(frames),
        "frames_code_1": int(np.sum(codes == 1)),
        "frames_code_2": int(np.sum(code_two)),
        "incomplete_halo_frame_share": float(np.mean((codes == 1) | code_two)),
        "duplicate_exposed_frame_share": float(np.mean(around)),
    }


# ----------------------------------------------------------------------
# Long run of the links and the edge relay
# ----------------------------------------------------------------------

def long_run(kind, frames, relay_frames, seed, chunk=1 << 16):
    rng = np.random.default_rng(seed)
    showers = shower_rate(rng, kind, COLUMNS)
    hits = np.zeros(8, np.int64)
    late = {send_window: np.zeros(8, np.int64) for send_window in SEND_WINDOWS}
    counted = {send_window: np.zeros(8, np.int64) for send_window in SEND_WINDOWS}
    delay_max = np.zeros(8, np.int64)
    last_index = [-1] * 8
    edge_parts = []
    for start in range(0, frames, chunk):
        size = min(chunk, frames - start)
        block = generate(kind, rng, FIRST_FRAME + start, size, COLUMNS, showers)
        link = block["column"] % 8
        position = block["row"] * COLUMNS + block["column"]
        for number in range(8):
            mine = link == number
            frame = block["frame"][mine]
            slots, last_index[number] = send_slots(frame, block["time"][mine], position[mine],
                                                   last_index[number])
            seen = board_frame(slots, frame)
            hits[number] += len(slots)
            for send_window in SEND_WINDOWS:
                late[send_window][number] += int(np.sum(~on_time(slots, frame, send_window)))
                counted[send_window][number] += int(np.sum(~on_time(slots, seen, send_window)))
            delay = slots - (6 * frame + 4) // 5
            delay_max[number] = max(delay_max[number], int(delay.max(initial=0)))

            # edge column as the board writes it, aliased hits included
            if number == 7 and start < relay_frames:
                edge = ((block["column"][mine] == COLUMNS - 1) & on_time(slots, seen, 28)
                        & (seen < FIRST_FRAME + relay_frames))
                edge_parts.append({"frame": seen[edge], "row": block["row"][mine][edge],
                                   "energy": block["energy"][mine][edge], "time": block["time"][mine][edge],
                                   "slot": slots[edge]})

    edge = {name: np.concatenate([part[name] for part in edge_parts]) for name in edge_parts[0]}
    relay_range = np.arange(FIRST_FRAME, FIRST_FRAME + relay_frames)
    figures = {
        "kind": kind,
        "frames": frames,
        "showers_per_frame": showers,
        "hits_per_link": hits.tolist(),
        "hits_per_frame": float(hits.sum() / frames),
        "largest_delay_slots": delay_max.tolist(),
        "relay": relay_figures(edge, relay_range, 28),
    }
    for name, table in (("late", late), ("counted", counted)):
        figures[name] = {str(window): table[window].tolist() for window in SEND_WINDOWS}
        figures[name + "_share"] = {str(window): (table[window] / hits).tolist() for window in SEND_WINDOWS}
        figures[name + "_share_all"] = {str(window): float(table[window].sum() / hits.sum())
                                        for window in SEND_WINDOWS}
    return figures


# ----------------------------------------------------------------------
# Whole-board model runs, one board and its right neighbor
# ----------------------------------------------------------------------

def board_stimulus(hits, slots, end_ns, accepts):
    stimulus = Stimulus("barrel", end_ns=end_ns)
    stimulus.host_hello(200)
    stimulus.sync(32 * SYNC_FRAME, SYNC_FRAME)
    for frame, row, column, energy, moment, slot in zip(hits["frame"], hits["row"], hits["column"],
                                                        hits["energy"], hits["time"], slots):
        stimulus.add_hit(int(frame), int(row), int(column), int(energy), int(moment), slot=int(slot))
    for moment in accepts:
        stimulus.accept(moment, (moment - ACCEPT_DELAY_NS) // 32)
    return stimulus


def board_slots(hits):
    slots = np.empty(len(hits["frame"]), np.int64)
    link = hits["column"] % 8
    position = hits["row"] * COLUMNS + hits["column"]
    for number in range(8):
        mine = link == number
        slots[mine], _ = send_slots(hits["frame"][mine], hits["time"][mine], position[mine])
    return slots


def pair_run(kind, frames, seed):
    rng = np.random.default_rng(seed)
    showers = shower_rate(rng, kind, 2 * COLUMNS)
    both = generate(kind, rng, FIRST_FRAME, frames, 2 * COLUMNS, showers)
    left = select(both, both["column"] < COLUMNS)
    right = select(both, both["column"] >= COLUMNS)
    right["column"] = right["column"] - COLUMNS

    last = FIRST_FRAME + frames - 1
    end_ns = int(timing.release_time(last + 3, 28, 0)) + 20000
    accepts = list(range(32 * FIRST_FRAME + 4000, end_ns - 20000, ACCEPT_SPACING_NS))
    left_slots, right_slots = board_slots(left), board_slots(right)
    slot_count = int(np.ceil((end_ns - 0) / float(timing.SLOT_NS)))
    if max(left_slots.max(), right_slots.max()) >= slot_count:
        raise RuntimeError("a hit is sent after the end of the run")
    stimulus_left = board_stimulus(left, left_slots, end_ns, accepts)
    stimulus_right = board_stimulus(right, right_slots, end_ns, [])

    started = time.time()
    pair = run_pair(stimulus_left, stimulus_right, both_ways=False)
    elapsed = time.time() - started
    result_left, result_right = pair["a"], pair["b"]

    # links of the left board against the vector send order
    link = left["column"] % 8
    seen = board_frame(left_slots, left["frame"])
    written = on_time(left_slots, seen, 28)
    true_late = [int(np.sum((link == number) & ~on_time(left_slots, left["frame"], 28))) for number in range(8)]
    expected_late = [int(np.sum((link == number) & ~written)) for number in range(8)]
    model_late = result_left["counters"]["LATE_COUNT"]

    # relay of the left board's right edge against the composer alone
    edge_mask = (left["column"] == COLUMNS - 1) & written
    edge = select(left, edge_mask)
    edge["frame"] = seen[edge_mask]
    edge["slot"] = left_slots[edge_mask]
    frame_range = np.arange(FIRST_FRAME, last + 1)
    relay = relay_figures(edge, frame_range, 28)
    discard_word = result_left["counters"]["RELAY_DISCARD"][1]
    model_discards = (discard_word & 0xFFFF, discard_word >> 16)

    # frames and clusters of both boards
    def in_run(result):
        return [entry for entry in result["debug"]["frames"] if FIRST_FRAME <= entry["frame"] <= last]

    left_frames, right_frames = in_run(result_left), in_run(result_right)
    seeds = sum(len(entry["seeds"]) for entry in left_frames + right_frames)
    dropped = sum(len(entry["dropped_seeds"]) for entry in left_frames + right_frames)
    clusters = sum(len(entry["clusters"]) for entry in left_frames)
    edge_clusters = [cluster for entry in right_frames for cluster in entry["clusters"] if cluster["column"] == 0]
    halo_clusters = [cluster for entry in right_frames for cluster in entry["clusters"] if cluster["column"] <= 1]

    payloads = [bytes.fromhex(payload) for payload in result_left["events"]]
    sizes = [len(payload) for payload in payloads]
    map_sizes = [len(payload) for payload in payloads if payload[4] & 1]
    return {
        "kind": kind,
        "frames": frames,
        "showers_per_frame": showers,
        "model_seconds": elapsed,
        "hits_left": len(left["frame"]),
        "hits_right": len(right["frame"]),
        "hits_per_frame_left": len(left["frame"]) / frames,
        "late_model": model_late,
        "late_vector": expected_late,
        "late_after_close": true_late,
        "aliased_hits": int(np.sum(written & (seen != left["frame"]))),
        "late_agree": model_late == expected_late,
        "relay_model": list(model_discards),
        "relay_composer": [relay["normal_discards"], relay["priority_discards"]],
        "relay_agree": list(model_discards) == [relay["normal_discards"], relay["priority_discards"]],
        "relay": relay,
        "seeds": seeds,
        "seeds_dropped": dropped,
        "seed_drop_counters": [result_left["counters"]["SEED_DROP"], result_right["counters"]["SEED_DROP"]],
        "clusters_per_frame": clusters / frames,
        "right_frames": len(right_frames),
        "right_incomplete_halo_frames": sum(entry["flags"]["incomplete_halo"] for entry in right_frames),
        "right_invalid_link_frames": sum(entry["flags"]["invalid_link"] for entry in right_frames),
        "right_map_overrun": result_right["counters"]["MAP_OVERRUN"],
        "edge_clusters": len(edge_clusters),
        "edge_possible_duplicate": sum(cluster["flags"]["possible_duplicate"] for cluster in edge_clusters),
        "halo_window_clusters": len(halo_clusters),
        "halo_incomplete_clusters": sum(cluster["flags"]["incomplete_halo"] for cluster in halo_clusters),
        "events": len(sizes),
        "accepts": len(accepts),
        "event_bytes_mean": float(np.mean(sizes)) if sizes else None,
        "event_bytes_max": max(sizes) if sizes else None,
        "events_with_map": len(map_sizes),
        "event_map_bytes_mean": float(np.mean(map_sizes)) if map_sizes else None,
    }


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def task(arguments):
    name, parameters = arguments
    started = time.time()
    outcome = long_run(*parameters) if name == "long" else pair_run(*parameters)
    outcome["seconds"] = time.time() - started
    return name, outcome


def print_report(results):
    for outcome in results["long"]:
        print(f"links, {outcome['kind']}, {outcome['frames']} frames, "
              f"{outcome['hits_per_frame']:.3f} hits per frame")
        for send_window in SEND_WINDOWS:
            window = str(send_window)
            shares = " ".join(f"{share:.1e}" for share in outcome["late_share"][window])
            print(f"  SEND_WINDOW {send_window:2d}  after close {outcome['late_share_all'][window]:.2e}"
                  f"  counted {outcome['counted_share_all'][window]:.2e}  per link {shares}")
        print(f"  largest send delay {max(outcome['largest_delay_slots'])} slots")
        relay = outcome["relay"]
        print(f"  relay {relay['frames']} frames, edge {relay['edge_rate_mhz']:.2f} M hits/s, discard normal "
              f"{relay['normal_discard_share']:.2e} ({relay['normal_discards']}), priority "
              f"{relay['priority_discard_share']:.2e} ({relay['priority_discards']})")
        print(f"  frames code 1 or 2 {relay['incomplete_halo_frame_share']:.2e}, code 2 within a frame "
              f"{relay['duplicate_exposed_frame_share']:.2e}")
    for outcome in results["pair"]:
        print(f"pair, {outcome['kind']}, {outcome['frames']} frames, model {outcome['model_seconds']:.0f} s")
        print(f"  late per link {outcome['late_model']} (vector order {outcome['late_vector']}, "
              f"after close {outcome['late_after_close']}, aliased {outcome['aliased_hits']})")
        print(f"  relay discards normal, priority {outcome['relay_model']} "
              f"(composer alone {outcome['relay_composer']})")
        print(f"  seeds {outcome['seeds']}, dropped {outcome['seeds_dropped']}, "
              f"{outcome['clusters_per_frame']:.2f} clusters per frame")
        print(f"  right board: incomplete-halo frames {outcome['right_incomplete_halo_frames']} of "
              f"{outcome['right_frames']}, invalid-link frames {outcome['right_invalid_link_frames']}, "
              f"column-0 clusters {outcome['edge_clusters']}, possible duplicate "
              f"{outcome['edge_possible_duplicate']}, map overruns {outcome['right_map_overrun']}")
        print(f"  events {outcome['events']} of {outcome['accepts']} accepts, mean {outcome['event_bytes_mean']:.1f}"
              f" bytes, with tower map {outcome['event_map_bytes_mean']:.1f}, largest {outcome['event_bytes_max']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, default=1 << 21, help="frames of the long link run")
    parser.add_argument("--relay-frames", type=int, default=1 << 19, help="frames of the long relay run")
    parser.add_argument("--pair-frames", type=int, default=31250, help="frames of the whole-board runs")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--output", default=os.path.join(BUILD, "rate_study.json"))
    parser.add_argument("--plant", choices=["tag"], help="break the vector tag rule to see the checks fail")
    arguments = parser.parse_args()
    if arguments.plant == "tag":
        global board_frame
        board_frame = plain_frame

    problems = check_against_model(np.random.default_rng(arguments.seed))
    if problems:
        print(f"FAIL  vector slot rules disagree with the model in {len(problems)} cases, first {problems[0]}")
    tasks = [("pair", (kind, arguments.pair_frames, arguments.seed + number))
             for number, kind in enumerate(("shower5", "poisson"))]
    tasks += [("long", (kind, arguments.frames, arguments.relay_frames, arguments.seed + 10 + number))
              for number, kind in enumerate(KINDS)]
    started = time.time()
    with multiprocessing.Pool(max(1, min(arguments.jobs, 3))) as pool:
        finished = pool.map(task, tasks, chunksize=1)
    results = {"long": [], "pair": [], "arguments": vars(arguments)}
    for name, outcome in finished:
        results[name].append(outcome)
    results["seconds"] = time.time() - started

    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as handle:
        json.dump(results, handle, indent=1)
    print_report(results)
    print(f"{results['seconds']:.0f} s")

    disagreements = [outcome["kind"] for outcome in results["pair"]
                     if not (outcome["late_agree"] and outcome["relay_agree"])]
    if disagreements:
        print(f"FAIL  vector send order or relay composer disagrees with the board model: {disagreements}")
    return 1 if problems or disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
