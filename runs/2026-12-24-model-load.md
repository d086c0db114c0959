# Model at a Load: Seed Drops and Neighbor Lock

## Cause

The model took `SEED_DROP` from the frames whose trigger words are sent.
The seeds of a frame are read and drained about 400 ns before its word
is formed, so a frame of the old count whose word falls after the switch
of a load had its drops counted by the RTL and not by the model. The same
held for frames read before a core reset or before the end of a run.

The model's neighbor receiver ended its lock, and restarted a search under
way, at every load. In the RTL the board time of the link domains runs
on through a load while the board is synchronized (`board_time_link` with
`FREE_RUN`), and `neighbor_receive` keeps its state, its kept offset and
its taken history, so only the superframe number changes when the time of
the new count arrives.

## Fix

The model now forms the seeds of frames that are read but never released
and counts every drop when the cluster queue counts it, 18 core cycles
after the map read of frame *N* + 2 starts, one a cycle after the first
on each engine. At a load the engines empty their queues when the capture
count of the new count reaches them, 16 cycles after its first map read.
A core reset is asserted at once, so a count that falls on the first core
clock edge at or after its start is lost. The first version counted a
drop up to that edge itself and gave 8 more drops than the RTL in two of
the reset probes below.

At a load while synchronized the receiver numbers a superframe by the old
count when its window opens before the new count arrives, 40 ns after the
start of its grid superframe, and by the new count after that. Lock,
alignment and search run on. The final span is taken over the superframes
in the order decided, as the RTL's taken history is. The RTL was not
changed.

## Runs

Each new top-level case was run on the model of 2a29b2b (a copy of that
tree with the new `cases.py`, sharing the Verilator build of the same RTL)
and on the mended model.

| Case | Model of 2a29b2b | Mended model |
|---|---|---|
| `seed_drop_at_load` | `SEED_DROP` expected 0, seen 32 | pass |
| `seed_drop_at_engine_clear` | `SEED_DROP` expected 0, seen 16 | pass |
| `halo_search_through_load` | frame 330400 and on with halo codes 3, `STATUS` without the neighbor lock bits | pass |
| `halo_load_kept` | 36 words wrong from frame 330684, `NEIGHBOR_LOSS` expected [1, 1], seen [0, 0], `CANDIDATE_FRAMES` expected 15, seen 13 | pass |
| `halo_load_renumbered` | pass | pass |
| `seed_drop_at_core_reset` | `SEED_DROP` expected 0, seen 8 | pass |

The engine clear point was probed with the seed frames of
`seed_drop_at_engine_clear` and the loading sync 1 to 7 ref cycles into
frame *S*, *S* 44 frames after the first seed frame. The model gives 8,
16, 24 and 32 drops for 1, 3, 5 and 7 ref cycles.

| Ref cycles into frame *S* | `SEED_DROP` in the model | RTL |
|---|---|---|
| 1 | 8 | 8, pass |
| 3 | 16 | 16, pass |
| 5 | 24 | 24, fails on other outputs |
| 7 | 32 | 32, pass |

The probe at 5 ref cycles (20 ns) failed on both neighbor outputs from
superframe 285, the send edge of README known issue 29, and the RTL lost
digitizer links 0 and 4 (`LOSS_COUNT` 1 each, not locked at the end)
where the model keeps every link (known issue 31).

On the final model `pytest -n 3 tests/top` passed 63 of 63 in 2 min 42
s with both images cached (48 design cases, 7 reset cases, 8 bench
self-checks), and `pytest -n 3 tests/model` passed 233 of 233 in 1 min 57
s, with three new model tests (a 2^16 and a 2^15 load with the halo
locked, and the drops of two 64-seed frames before a load), which fail on
the model of 2a29b2b. `make check-docs` was clean. Other suites were not run, because no RTL
or bench file changed.

The core reset was probed with the same seed frames and a 200 ns core
reset starting 1,744 to 1,780 ns after the start of the first seed frame,
against the final model.

| Reset start (ns) | `SEED_DROP`, model and RTL | Other outputs |
|---|---|---|
| 1,744, on a core edge | 0, 0 | word of frame 1360, due 24 ns after the reset, sent by the model only |
| 1,752, on a core edge | 0, 0 (8 in the first version) | pass |
| 1,756, 4 ns before an edge | 8, 8 | pass, kept as `seed_drop_at_core_reset` |
| 1,764, 4 ns before an edge | 16, 16 (24 in the first version) | word of frame 1361, due 36 ns after the reset, sent by the model only |
| 1,780, 4 ns before an edge | 32, 32 | pass |

The two words disagree with the boundary of the specification's section
11 as well as with the model, and are listed in README known issue 26.
The RTL was not changed.

## Not checked

The RTL's seed of the first grid superframe after a renumbering load with
a kept offset below 4 to 8 bits, and the receiver windows around a load
that moves board time by other than a multiple of 160 ns, were read from
the RTL and not simulated (known issue 29). No case counts a seed drop
at a core reset or at the end of a run.
