# Readout Events and Lost Cluster History Records

## 1 Result

Every readout event whose frames *A* - *R* to *A* + *R* lost a cluster
history record now carries the history-incomplete flag, and no event
carries it for a lost record of other frames. The cluster queue and the
readout were run together in a new unit bench,
`tests/unit/test_readout_history.py`, whose check follows the
specification's rule: an event holds exactly the history's records of its
frames, it lacks a record sent for those frames only with the flag, and
it carries the flag only then. The runs below were made with Icarus
Verilog on the tree before the change (8f69fcb) and after it.

```
pytest -n 3 tests/unit/test_readout_history.py      (8f69fcb RTL)
E  1 of 24 events lack records without the flag: [(14, 6810, [(6809, 255), (6811, 55)])]
E  1 of 23 events lack records without the flag: [(6, 6012, [(6012, 218)])]
2 failed, 1 passed

pytest -n 3 tests/unit/test_readout_history.py      (after)
3 passed
```

The RTL of 8f69fcb has no loss-note port, so its runs used the same
stimulus and checker with the benches' loss-note connections taken out.
In the readout's own bench the refused clusters then reach the old RTL
by no path at all, so those four cases show only that the new port is
used. The table below gives each case.

| Case                                              | Before                                                   | After                      |
|---------------------------------------------------|----------------------------------------------------------|----------------------------|
| `engine_fills`, one engine's queue fills at *A*   | event 6 lacks (6012, 218) unflagged                      | pass, 8 of 23 flagged      |
| `bursts`, 8 clusters a frame for 50 of 120 frames | event 14 lacks two records unflagged, one event flagged with all its records | pass, 6 of 24 flagged |
| `rated_overload`, 7 to 8 a frame, 200 kHz accepts | pass, 31 of 31 flagged                                   | pass, 31 of 31 flagged     |
| `test_lost_clusters_flag_their_events[0-3]`       | fail, event 4 of each unflagged                          | pass                       |
| `test_hit_lost_before_quiet_link_flags_tower_map` | pass                                                     | pass                       |

Record (6012, 218) is the last record of engine 6 in frame *A*, and the
case sends engine 6 nothing more before frame *A* + 3, which is the shape
of the barrel case at the pins. At the rated overload every frame loses records, so every event is
flagged before and after, and the old rule's gap does not show there.

## 2 Cause and Fix

The cluster history marked a loss on the next record that the same
engine's queue took, and the readout flagged an event only when a record
of its frames carried the mark. A refused record that was the last of
its engine within the event's frames left the mark on a record of a
later frame, so the event went out unflagged. The old rule could also
flag an event whose own records were all present, when a marked record of
its frames followed a loss of an earlier frame.

The cluster queue now hands each entering record's window frame to the
history. The history notes every refused record against its own frame,
closes a frame when the window moves past it, and gives the readout one
note per block of four frames together with the block before it. The
readout keeps the notes (64 x 8 bits) and reads the blocks of *A* + *R*
and the one before it in the two cycles in which it already reads its
block positions, so the check adds no cycle to the assembly. The mark is
gone from the queue entries and the ring.

The hit histories were checked for the same cause. A hit is lost only
while its link's previous hit is held for the shared write port, and that
held hit, written in the next cycle, carries the mark, so a search never
ends between a loss and its mark. The new hit case passes on both trees.

## 3 Area and Timing

Out of context (`flow/ooc/readout.sh readout`, `flow/ooc/cluster_queue.sh`,
seeds 1 to 3, targets 167 MHz) the two units pack and time as below. The
"before" figures are those of run records 2026-12-23-ooc-host-readout-area
and 2026-12-23-ooc-monitor-queue-area, made on the same tools.

| Unit, run              | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | Core clock, seeds 1/2/3 (MHz) |
|------------------------|--------------|------------|---------|--------|-------------------------------|
| readout, before        | 4,736        | 1,966      | 101     | 9      | 158.33 / 159.29 / 152.86      |
| readout, after         | 4,871        | 1,995      | 109     | 9      | 152.77 / 143.62 / 152.18      |
| cluster queue, before  | 4,127        | 3,553      | 64      | 23     | 179.08 / 167.70 / 168.95      |
| cluster queue, after   | 4,156        | 3,616      | 64      | 23     | 181.72 / 179.53 / 174.98      |

The change costs 164 LUT positions and 92 flip-flops and no block RAM.
The readout's failing paths run from a hit scan's wanted frame into the
scan position, the key bitmap and the insert key, and no reported path
passes the loss notes. Its seed 2 lost 15.7 MHz with the larger netlist.
A first version of the queue registered only the combined refusals and
missed 167 MHz on every seed, at 158.33 to 166.33 MHz, on the path from
the valid marks' RAM through the full test and an eight-way OR:

```
seed 1   clock   158.33 MHz (target 167)  FAIL  pending_write_TRELLIS_FF_Q_3.Q -> history.older_lost_TRELLIS_FF_Q.DI
```

The refusals of each engine are now registered as they leave the full
test, and the queue meets 167 MHz on every seed.

## 4 Not Checked

The full images were not synthesized, fitted or placed again, so the fit
figures of run record 2026-12-23-full-chip-area do not include the loss
notes. No top-level case reads an event. The refusal of a stray record,
which only a load of the frame count brings, is counted against the
older window frame and was not exercised.
