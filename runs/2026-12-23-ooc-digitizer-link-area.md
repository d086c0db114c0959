# Out-of-Context Run, Digitizer Link Area

## 1 Result

The board time check of each digitizer receiver is now one shared unit,
`digitizer_timing`, which the eight links of the left side take as
results in place of board time, and a link decides frame validity from
the frame number of its lock instead of a span per superframe slot. One
link packs to 917 LUT positions and 798 flip-flops out of context, down
from 1,185 and 987, and the shared timing to 226 and 168. Synthesized
together in one netlist, the eight links and their timing pack to 7,556
LUT positions, 6,482 flip-flops and 8 block RAMs against the
specification's row of 7,600, 7,600 and 8. Both columns are met by the
links and their timing, but with the board time link of the left side,
which the row also carries (263 positions and 164 flip-flops), the row
comes to about 7,820 positions and is still missed by about 220. One
link and the shared timing meet their clock targets on seeds 1 to 3. The
eight links placed together miss 200 MHz on every seed, as the links of
e209cc7 did.

## 2 Causes and Fixes

Every output of the board time check (offset, period and distance
pipelines, the header windows, the search gate, the expected header and
the free cycle count) depends only on board time, `PIN_OFFSET` and the
reset of the link domain, which all eight links share. These now sit in
`digitizer_timing` (unit interfaces section 3). The header CRC is affine
in the link number, so the unit gives the CRC of link 0 and each link
inverts fixed bits to make it its own. This step took 213 positions and
157 flip-flops from each link for 211 and 162 in the shared copy.

Each link then compared its lock age with the span from the opening of
the checked frame's window to its check slot, a function of
`SEND_WINDOW` and the slot's place in the superframe. Giving the six
spans from the shared unit saved 24 positions a link, but the six-way
choice of a span still cost about 22, and the table 80 in the shared
unit. A link locks only at a header slot 24 *P*, and frame *N* is valid
exactly when *N* > 20 *P*, so the link now keeps 20 *P* modulo 128 from
its lock and takes the sign of the difference with the checked frame,
which lies within 64 frames until the lock age saturates (specification
section 15.2). Written as a 7-bit subtraction this saved 1 position, and
as a gate compare of the low six bits, an exclusive OR of the top bits
and an inequality 17. Each lane's delay target is now the scan setting,
or the lane's chosen setting for the final move, in place of a 14-bit
target register, which saved 11 positions and 9 flip-flops a link.

The range compares that the receiver and the shared unit both need moved
into `range_compare`, so that the gate-chain compare exists once. Taking
the lateness `late_by` and the on-time test from the registered frame
distance, one phase later, changed nothing after packing and was taken
back.

The flat eight-link netlist shows that synthesis already merged much of
the repeated check across links before this change. Eight links of
e209cc7 in one netlist pack to 7,984 positions and 6,797 flip-flops, not
the 9,480 and 7,896 of eight single-link runs. The hierarchical figures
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
| one link | and check spans shared | 945 | 808 | 8 | 1 | | | |
| one link | and delay target | 934 | 799 | 8 | 1 | 218.05 / 222.72 | 223.81 / 259.34 | 212.27 / 239.98 |
| one link | and validity from the lock frame | 917 | 798 | 8 | 1 | 220.12 / 207.38 | 219.20 / 222.72 | 207.00 / 231.27 |
| shared timing | with check spans | 292 | 193 | 0 | 0 | 237.14 | 224.67 | 255.17 |
| shared timing | final | 226 | 168 | 0 | 0 | 243.25 | 230.20 | 248.02 |
| eight links | e209cc7 | 7,984 | 6,797 | 64 | 8 | 187.27 / 195.08 | 178.89 / 199.32 | 152.79 / 197.12 |
| eight links and timing | with check spans | 7,731 | 6,515 | 64 | 8 | 190.08 / 200.72 | 183.02 / 190.88 | 179.50 / 192.12 |
| eight links and timing | final | 7,556 | 6,482 | 64 | 8 | 186.19 / 181.82 | 186.71 / 203.05 | 196.35 / 200.60 |

The rows without Fmax were packed only (`--pack-only`). The e209cc7
single-link Fmax is that of run record 2026-12-22-links-queue-area.

From the summary of the run with check spans:

```
  seed 2   link_clock    183.02 MHz (target 200)  FAIL  timing.search_open_TRELLIS_FF_Q.Q -> digitizer[0].fabric.receiver.setting_TRELLIS_FF_Q_1.CE, 1.12 ns logic 4.35 ns routing
  seed 3   link_clock    179.50 MHz (target 200)  FAIL  timing.time_restart_TRELLIS_FF_Q.Q -> digitizer[3].fabric.receiver.scan_start_TRELLIS_FF_Q.LSR, 1.22 ns logic 4.35 ns routing
  seed 1   link_clock    190.08 MHz (target 200)  FAIL  digitizer[4].fabric.receiver.loss_seen_LUT4_A_Z_TRELLIS_FF_DI.Q -> digitizer[4].fabric.receiver.count_memory.0.7$DPRAM_COMB3.WD, 2.06 ns logic 3.20 ns routing
```

and of the final run:

```
  seed 1   link_clock    186.19 MHz (target 200)  FAIL  timing.search_gate_TRELLIS_FF_Q.Q -> digitizer[7].fabric.receiver.setting_TRELLIS_FF_Q_2.CE, 1.12 ns logic 4.26 ns routing
  seed 3   link_clock    196.35 MHz (target 200)  FAIL  timing.search_gate_TRELLIS_FF_Q.Q -> digitizer[5].fabric.receiver.setting_TRELLIS_FF_Q_4.CE, 1.12 ns logic 3.98 ns routing
  seed 3   TRELLIS_COMB 7556  TRELLIS_FF 6482  TRELLIS_RAMW 64  DP16KD 8  MULT18X18D 0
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
and no difference, after each step above.

With the check span of superframe slot 0 planted one frame short, the
bench and every other link test still passed. Such a fault changes the
valid bit only of frame 20 *P*, whose window opens at the lock slot 24
*P* itself, and only when that frame's check slot falls in the planted
slot of the superframe, which needs a send window of 2, 7, 12 and so on.
The bench draws its send window at random and the other tests use 1, 6,
8, 10, 13 and 28, which reach slots 1, 4 and 5 only. The new test
`test_validity_at_the_lock_slot` runs send windows 2 and 4 with a relock
every 48 slots and compares every record with the reference. It failed
on the slot 0 plant (frame 60 reported valid, slot 1614) and on a slot 3
plant, and passed on that design. On the final design, which has no
spans, it fails when the inequality of the lock frame is dropped
(`test_lock_hits_losses_and_relock` and both send windows report frame 40 or 60 valid).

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

The 23 tests of `tests/unit/test_digitizer_link.py` pass on the final
sources (`python3 -m pytest -q -n 2 tests/unit/test_digitizer_link.py`,
9 min 36 s), and `make lint-links` and `make lint-top` are clean.
`flow/ooc/digitizer_link.sh` now builds three netlists, and its report
step failed as it should when the shared timing was first timed under
the name of the link clock (`ooc_report: seed 1: no timing for clock
link_clock`), which the unit's own clock file corrected.
`make test TEST_WORKERS=2` passed on the final sources in 26 min 35 s:
the suites other than the top-level cases gave 594 passed and 20 strict
expected failures (590 and 20 at d97e70a, the four new tests added),
and the top-level cases 8 passed and 36 strict expected failures, as at
d97e70a.

## 5 Not Run

Equivalence rests on random simulation and the reference tests, not on
a proof. The bench keeps `SEND_WINDOW` and `PIN_OFFSET` fixed within a
run, so a change of either is not compared. A send window of 0, outside
the register's range, is not covered by the validity rule of section 2.
The shared outputs fan out to eight links across two banks, which the
eight-link run times only in a compact out-of-context placement. The
full-chip synthesis and the fit check were not run, so the figures are
out of context only. `scripts/unit_table.py` assigns instances to the
digitizer row by the names `digitizer` and `left_time`, so the per-unit
table of `flow/synth_units.sh` would count the shared timing
(`left_timing`) in the top-level row.
