# Out-of-Context Run, Digitizer Link Area

## 1 Result

The board time check of each digitizer receiver is now one shared unit,
`digitizer_timing`, which the eight links of the left side take as
results in place of board time. One link packs to 934 LUT positions and
799 flip-flops out of context, down from 1,185 and 987, and the shared
timing to 292 and 193. Synthesized together in one netlist, the eight
links and their timing pack to 7,731 LUT positions, 6,515 flip-flops and
8 block RAMs against the specification's row of 7,600, 7,600 and 8, so
the flip-flop column is met and the LUT column is missed by 131
positions, before the board time link that the row also carries. One
link and the shared timing meet their clock targets on seeds 1 to 3.
The eight links placed together miss 200 MHz on every seed, as the
links of e209cc7 did.

## 2 Causes and Fixes

Every output of the board time check (offset, period and distance
pipelines, the header windows, the search gate, the expected header and
the free cycle count) depends only on board time, `PIN_OFFSET` and the
reset of the link domain, which all eight links share. These now sit in
`digitizer_timing` (unit interfaces section 3). The header CRC is affine
in the link number, so the unit gives the CRC of link 0 and each link
inverts fixed bits to make it its own. This step took 213 positions and
157 flip-flops from each link for 211 and 162 in the shared copy.

The validity check span of a frame depends only on `SEND_WINDOW` and the
slot's place in the superframe, so the shared unit now gives the span of
each of the six slots as a table of `SEND_WINDOW`, with the check frame
offset 126 - `SEND_WINDOW`, and a link picks its slot's entry. This
saved 24 positions and 22 flip-flops a link for 80 and 31. Written as
arithmetic with a division by five, the six spans took 280 positions in
the shared unit, and the table form was kept. Each lane's delay target is
now the scan setting, or the lane's chosen setting for the final move,
in place of a 14-bit target register, which saved 11 positions and 9
flip-flops a link.

The range compares that the receiver and the shared unit both need moved
into `range_compare`, so that the gate-chain compare exists once. Taking
the lateness `late_by` and the on-time test from the registered frame
distance, one phase later, changed nothing after packing and was taken
back.

The flat eight-link netlist shows that synthesis already merged much of
the repeated check across links before this change. Eight links of
e209cc7 in one netlist pack to 7,984 positions and 6,797 flip-flops, not
the 9,480 and 7,896 of eight single-link runs, so the change saves 253
positions and 282 flip-flops in a flat netlist. The hierarchical figures
of the specification's section 15.2 keep each module apart and do not
show this merging.

## 3 Figures

Each row was made with `flow/ooc/digitizer_link.sh` (`synth_ecp5
-nowidelut`, `nextpnr-ecp5 --out-of-context --placer static`, seeds 1 to
3 side by side). The before rows are the sources of e209cc7, with the
eight-link netlist built by the same wrapper around the earlier link.
Fmax is in MHz, link clock at a target of 200 and core clock at 167.

| Unit | Source | TRELLIS_COMB | FF | DPR16X4 | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| one link | e209cc7 | 1,185 | 987 | 8 | 1 | 205.47 / 200.12 | 209.91 / 207.38 | 218.15 / 194.59 |
| one link | shared timing | 972 | 830 | 8 | 1 | | | |
| one link | and check spans | 945 | 808 | 8 | 1 | | | |
| one link | and delay target | 934 | 799 | 8 | 1 | 218.05 / 222.72 | 223.81 / 259.34 | 212.27 / 239.98 |
| shared timing | final | 292 | 193 | 0 | 0 | 237.14 | 224.67 | 255.17 |
| eight links | e209cc7 | 7,984 | 6,797 | 64 | 8 | 187.27 / 195.08 | 178.89 / 199.32 | 152.79 / 197.12 |
| eight links and timing | final | 7,731 | 6,515 | 64 | 8 | 190.08 / 200.72 | 183.02 / 190.88 | 179.50 / 192.12 |

The rows without Fmax were packed only (`--pack-only`). The e209cc7
single-link Fmax is that of run record 2026-12-22-links-queue-area.

From the summary of the final run:

```
  seed 2   link_clock    183.02 MHz (target 200)  FAIL  timing.search_open_TRELLIS_FF_Q.Q -> digitizer[0].fabric.receiver.setting_TRELLIS_FF_Q_1.CE, 1.12 ns logic 4.35 ns routing
  seed 3   link_clock    179.50 MHz (target 200)  FAIL  timing.time_restart_TRELLIS_FF_Q.Q -> digitizer[3].fabric.receiver.scan_start_TRELLIS_FF_Q.LSR, 1.22 ns logic 4.35 ns routing
  seed 1   link_clock    190.08 MHz (target 200)  FAIL  digitizer[4].fabric.receiver.loss_seen_LUT4_A_Z_TRELLIS_FF_DI.Q -> digitizer[4].fabric.receiver.count_memory.0.7$DPRAM_COMB3.WD, 2.06 ns logic 3.20 ns routing
```

In the eight-link netlist the shared search and restart signals reach
every link's search sequence through about 4.4 ns of routing. The
earlier links had the same fan-out, because synthesis had merged their
search gates (seed 3 of e209cc7 failed on `digitizer[3]`'s search gate
driving the header decision of `digitizer[4]`). A register stage on the
shared outputs, with the shared pipeline a cycle earlier, would remove
it, but it moves the header windows by one link cycle and was not built.

## 4 Checks

The old-against-new bench (`test_matches_previous_version`) now runs the
link logic of e209cc7, renamed by `make_previous.sh e209cc7`, beside the
new link and its shared timing on the same pads, and compares every port
in every cycle of both clocks. Its three random streams of 4,096 slots
(16,400 link cycles each, with hits, broken words, bad headers, link and
core resets, discards and counter clears) gave 1,264 to 1,761 records
and no difference, after each of the three steps above. With the check
span of slot 0 planted one frame short, the bench failed (section 5
gives the count). The 21 tests of `tests/unit/test_digitizer_link.py`
pass (`python3 -m pytest -q -n 3 tests/unit/test_digitizer_link.py`,
about 6 minutes), and `make lint-links` and `make lint-top` are clean.

The receiver's simulation checks cover three assumptions: counter
events come only in slot phase 3 and never two in a cycle, `align_ok`
changes only while aligning, and no delay move is under way while a
header window is open outside the wait and final-move states. The last
is new. It makes the two planted faults of `lane_delay.v` that left the
link working (busy inverted, and the condition on `go` and `queued`
inverted) stop the receiver bench, as well as the stepper's own
testbench. Each check is seen to fail on its own planted fault
(`test_receiver_checks_catch_planted_fault`, four cases: a header
decision a phase late, `align_ok` cleared on a loss, and the two stepper
faults).

## 5 Not Run

PLANT_RESULT

The top-level cases and the full-chip synthesis were run as section 6
states. Equivalence rests on random simulation, not on a proof. The
bench keeps `SEND_WINDOW` and `PIN_OFFSET` fixed within a run, so a
change of either, which the shared unit follows a cycle sooner or later
than the earlier per-link registers for the check spans, is not
compared. The shared outputs fan out to eight links across two banks,
which the eight-link run times only in a compact out-of-context
placement.
