#!/usr/bin/env python3
# ======================================================================
# edge_study.py  Relay discards on one tile edge at the rated load
# ======================================================================

import argparse
import collections
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import rate_study as study  # noqa: E402

SEND_WINDOW = 28
PRIORITY_MIN = 50
TRAINING_PERIOD = 32


def eligible_superframe(slot):
    return (slot + 9) // 6


def deadline_superframe(frame, send_window):
    last_slot = (6 * (frame + 1 + send_window)) // 5 - 1
    return (last_slot + 3) // 6


# ----------------------------------------------------------------------
# Edge column of one board
# ----------------------------------------------------------------------

def edge_hits(kind, rng, frames, link, column, chunk=1 << 16):
    showers = study.shower_rate(rng, kind, study.COLUMNS)
    last_index = -1
    parts = []
    for start in range(0, frames, chunk):
        size = min(chunk, frames - start)
        block = study.generate(kind, rng, study.FIRST_FRAME + start, size, study.COLUMNS, showers)
        mine = block["column"] % 8 == link
        frame = block["frame"][mine]
        position = block["row"][mine] * study.COLUMNS + block["column"][mine]
        slots, last_index = study.send_slots(frame, block["time"][mine], position, last_index)
        seen = study.board_frame(slots, frame)
        edge = (block["column"][mine] == column) & study.on_time(slots, seen, SEND_WINDOW)
        parts.append((seen[edge], block["energy"][mine][edge], slots[edge]))
    frame, energy, slot = (np.concatenate(values) for values in zip(*parts))
    order = np.argsort(slot, kind="stable")
    return frame[order], energy[order], slot[order]


# ----------------------------------------------------------------------
# Relay, one hit slot triple per superframe
# ----------------------------------------------------------------------

def relay(frame, energy, slot):
    eligible = eligible_superframe(slot)
    deadline = deadline_superframe(frame, SEND_WINDOW)
    priority_lost = collections.Counter()
    normal_lost = collections.Counter()

    # relay-late hits make every code of the next superframe 3
    late = eligible > deadline
    invalid = set()
    for superframe in set(deadline[late].tolist()):
        first = 5 * superframe - SEND_WINDOW - 2
        invalid.update(range(first, first + 10))
    queues = {True: collections.deque(), False: collections.deque()}
    arrival = 0
    superframe = int(eligible[0])
    last = int(eligible[-1]) + 12
    sent = 0
    while superframe <= last:
        while arrival < len(slot) and eligible[arrival] <= superframe:
            queues[bool(energy[arrival] >= PRIORITY_MIN)].append(arrival)
            arrival += 1
        for priority, queue in queues.items():
            kept = collections.deque()
            for index in queue:
                if deadline[index] < superframe:
                    (priority_lost if priority else normal_lost)[int(frame[index])] += 1
                else:
                    kept.append(index)
            queues[priority] = kept
        room = 1 if superframe % TRAINING_PERIOD == 0 else 3
        for priority in (True, False):
            while room and queues[priority]:
                queues[priority].popleft()
                room -= 1
                sent += 1
        superframe += 1
    return priority_lost, normal_lost, invalid


def side_figures(frame, energy, slot, frames):
    priority_lost, normal_lost, invalid = relay(frame, energy, slot)
    priority_hits = int(np.sum(energy >= PRIORITY_MIN))
    return {
        "edge_hits": int(len(frame)),
        "edge_rate_mhz": len(frame) / (32e-3 * frames),
        "priority_hits": priority_hits,
        "priority_discards": sum(priority_lost.values()),
        "normal_discards": sum(normal_lost.values()),
        "priority_discard_share": sum(priority_lost.values()) / max(1, priority_hits),
        "normal_discard_share": sum(normal_lost.values()) / max(1, len(frame) - priority_hits),
        "frames_code_2": len(priority_lost),
        "frames_code_1_or_2": len(set(priority_lost) | set(normal_lost)),
        "frames_code_3": len(invalid),
        "code_3_share": len(invalid) / frames,
    }, set(priority_lost)


def both_directions(own, received):
    """Frames whose edge seeds carry the flag on either board of the edge."""
    flagged = set()
    for frame in own:
        if {frame - 1, frame, frame + 1} & received:
            flagged.add(frame)
    for frame in received:
        if {frame - 1, frame, frame + 1} & own:
            flagged.add(frame)
    return flagged


def run(kind, frames, seed):
    rng = np.random.default_rng(seed)
    right, right_lost = side_figures(*edge_hits(kind, rng, frames, 7, study.COLUMNS - 1), frames)
    left, left_lost = side_figures(*edge_hits(kind, rng, frames, 0, 0), frames)
    flagged = both_directions(right_lost, left_lost)
    return {"kind": kind, "frames": frames, "seed": seed, "right_to_left": right, "left_to_right": left,
            "frames_both_directions": len(flagged), "both_directions_share": len(flagged) / frames}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, default=1 << 20)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--kinds", default="poisson,shower3,shower5")
    arguments = parser.parse_args()
    results = [run(kind, arguments.frames, arguments.seed + number)
               for number, kind in enumerate(arguments.kinds.split(","))]
    print(json.dumps(results, indent=1))


if __name__ == "__main__":
    main()
