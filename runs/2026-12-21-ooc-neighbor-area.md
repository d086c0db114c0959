# Out-of-Context Run, Neighbor Link Area

## 1 Cause

One neighbor link packed to 4,724 TRELLIS_COMB (`nextpnr-ecp5 --pack-only`)
against 1,400 LUTs estimated, and the barrel image does not fit. Synthesized one
by one, the relay with its two queues packs to 3,145, the receiver to 1,289, the
transmitter to 308 and the halo FIFO to 92. The aim of this run was 2,000 per
link at the clock targets of the run record 2026-12-21-ooc-neighbor-link
(167 MHz core, 200 MHz link). It was not reached.

## 2 Changes

The transmitter and the receiver each derived the same superframe count from
the board time, with the same offset (both bases are `LAG_CYCLES` - 13). The
receiver now takes the transmitter's count (`send_number`, `send_before`,
`send_cycle`). The counts differ only in the cycles after a link reset before
the first board superframe start, while the receiver has no valid time. The
offset itself is read from a table of the 128 settings of `PIN_OFFSET` and
`core_phase` instead of a multiplication, delayed so that it follows a change
after the same five cycles. The receiver's run check of the five header frames
is formed as 5 run - (W + 9) >= -k instead of five divisions.

The transmitter sends only idle superframes (code 3 for all five frames, empty
hit slots) while `synced`, taken through two flip-flops into the link domain,
is low. Before, a superframe composed in the last core cycles before the count
was lost was still sent with its hits and codes. This is a new crossing of a
level (`synced` to `link_clock`), which the crossing list must name.

A second relay queue was written and tested but not kept (section 4).

## 3 Results

Every figure below was made with yosys `synth_ecp5 -nowidelut` and
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only`
(`LANES` = 0), except the last row, which is `flow/ooc/neighbor_link.sh` with
seed 1.

| Version | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | core / link Fmax (MHz) |
|---|---|---|---|---|---|---|
| before | 2,558 | 565 | 66 | 4,724 | 2,882 | 173.88 / 203.83 |
| shared superframe count, run check | 2,490 | 524 | 66 | 4,538 | 2,805 | not routed |
| list queue (not kept) | 2,714 | 448 | 54 | 4,402 | 2,604 | 113.47 / 191.46 |
| kept: shared count, table, run check, idle without count | 2,538 | 494 | 66 | 4,498 | 2,799 | 158.78 / 157.58 |

The kept version saves 226 TRELLIS_COMB (4.8 %) and 83 flip-flops. The shared
count gave 186, the offset table about 55 in the transmitter. Registering the
check terms beside the arrival numbers, which the routed run of the list queue
showed to be needed on the link clock, cost part of it back.

The kept version misses both clock targets on seed 1 (`SEEDS=1
flow/ooc/neighbor_link.sh`), which the version before met, as the lines below
show.

```
seed 1   core_clock    158.78 MHz (target 167)  FAIL  relay.priority_queue.step_room -> relay.priority_queue.apply_pointer, 1.65 ns logic 4.64 ns routing
seed 1   link_clock    157.58 MHz (target 200)  FAIL  transmit.send_cycle -> receive.term_early, 2.21 ns logic 4.13 ns routing
seed 1   TRELLIS_COMB 4498  TRELLIS_FF 2799  DP16KD 2  MULT18X18D 0
```

The link path runs from the transmitter's cycle count through the choice of
the arrival number into the check term, which the shared count made longer.
The core path lies in the unchanged relay queue and moved with the placement.

## 4 List Queue, Tried

Each queue was rebuilt as one linked list per deadline superframe modulo 8 in
the same block RAM, so that hits whose deadline passes are dropped as one list
instead of being walked over. The oldest entry is the oldest list head, found
by a two-stage tree of modular address compares. It passed the unit tests and
the equivalence runs of section 5, but it saved only 63 TRELLIS_COMB against
the walk (1,156 against 1,198 for the normal class), because per-list lengths,
heads and the staging buffer cost as much as the walk's windows. Routed, it
reached 113.47 MHz on `core_clock` (path from `next_superframe` through the
dropped list's length to the discard count, 2.72 ns logic and 6.10 ns routing).
It was withdrawn. The relay and its queues are unchanged.

## 5 Checks

The old sources were copied with their modules renamed, and a testbench in the
build folder drives the old and the new link side by side on each of two boards,
with random relay traffic and edge status from the unit test's generator,
random pin offsets, send windows, core phases, cables and lane phases, and
random link resets, core resets, discards, cable bit flips and losses of
`synced`. It compares `tx_pad` every bit, `halo_valid` and `halo_record` every
core cycle, `locked` and `loss_count_gray` every link cycle, the composed
superframe bodies by number and the discard counts within 64. It reports the
superframes that the old relay composed more than a core cycle late, after which
its transmitter can miss them, and excuses the pad for 400 ns there. With the
kept version, bits while `synced` is low are excused too (part 2). Results:

| Version | Seeds | Equivalent |
|---|---|---|
| shared count | 8 | 8 |
| list queue | 9 | 9 |
| kept version | 6 | 6 |
| kept version with a planted fault in the run check (W + 8 for W + 9) | 1 | 0 |

The planted fault was caught as two `halo_record` differences just after lock
(code 3 against 0). Before the late-composition excuse was added, seed 3 of the
list queue differed on the pad only after superframes 475 and 476, which the old
relay composed 24 ns late after a core reset and its transmitter sent as idle.
Most seeds run at high load and drive the discard rule hard (up to 559 discards
per run).

`tests/unit/test_neighbor_link.py` passes (21 tests, one strict expected
failure as before). Its new `test_idle_without_frame_count` drops `synced` one
core cycle after a composition and checks every superframe sent without a count,
and the free-running idle stream before the first sync. It fails on the old
sources (superframe 325 sent with hits and codes after the count was lost).

## 6 What Was Kept

The area changes of section 2 were not kept. They saved 226 TRELLIS_COMB
per link (0.3 % of the device for both links) but cost the clock margin
that the run record 2026-12-21-ooc-neighbor-link had met, so the
receiver, the transmitter and the link returned to their earlier
sources. Only the idle superframes without a frame count were applied
again to those sources (the two flip-flops of `synced` in the link
domain and the gate of `use_fresh`), with `test_idle_without_frame_count`.
Two loop variables of the receiver that were shared by two processes
(`window` and `report`) were given their own names, because Yosys read
them as nets with several drivers. The link as committed was not placed
again; its area is that of the row "before" in section 3 plus the two
flip-flops.

## 7 Not Checked

The aim of 2,000 TRELLIS_COMB per link is missed by 2,724 with the
committed sources. The relay's slot choice, status query and the
receiver's record path were not reworked. The equivalence runs lock the
receivers in about half of the seeds, so the record path is compared
less than the relay. The lane primitives were not placed, and the
crossings are not bounded here.
