# Out-of-Context Run, Digitizer Link Area

## 1 Cause

One digitizer link packed to 1,811 TRELLIS_COMB (`nextpnr-ecp5 --pack-only`)
against 900 LUTs estimated, and the barrel image does not fit. The record
2026-12-21-ooc-digitizer-link gives 1,503 LUT4 before packing, and packing adds
about 300 cells, because nextpnr puts a feed cell pair at the start of most carry
chains and another at the end of every chain whose carry out is used. Most of
the link's chains were compares and counters 3 to 13 bits wide. The aim of this
run was 1,000 TRELLIS_COMB per link at the clock targets of that record (200 MHz
`link_clock`, 167 MHz `core_clock`). It was not reached.

## 2 Changes

Every change keeps the ports and the cycle-by-cycle behaviour at them (section
4). The board time check was the largest part. The offset of the newest bit from
the expected header, in thirds of a ns, is 4 m - `ARRIVAL_BIAS` with
m = 5 t - 3 (`PIN_OFFSET` - core phase), so the fold limits and the four header
windows are fixed ranges of m. They are now compared as gate chains on two 12-bit
values instead of eight 13-bit carry compares, and the header timing check reads
the window of the later lane's age instead of subtracting the age again.

The delay stepper ends a move when the tap count reaches the goal, so the
separate step counter and its three loads are gone. Its path choice compares
and one-tap step are gate chains. The delay stepper is also used by the command
receiver, so it was compared on its own against the old stepper for HOME = 0, 37
and 100 (2 million random cycles each, no difference).

The three event counters never step in the same cycle, so one 32-bit
incrementer and one Gray encoder serve the relock, late and loss counts. Each
Gray output is loaded from the shared encoder a cycle after its count, as
before. The lane word is taken `lag` + 1 cycles ahead of slot phase 0 and held,
instead of being delayed by `lag` cycles. The widest run keeps its middle
instead of its start, so no adder forms the chosen setting. Short counters
(free cycle, slot, frame, setting, run length, lock age) step through gates.
The frame of a hit takes the tag as its low bits and borrows from the slot frame
when the difference wraps. The header CRC is compared with the CRC of the
expected period, which is enough because the period count and link number must
match too.

The record FIFO was left as it is. Its depth fixes when `record_overflow` is set
while the core clock is stopped, and its two 10-bit pointer chains came out
cheaper than gate increments. The counters keep 32 bits, because a narrower count
would wrap at the ports.

## 3 Results

Every row below was made with yosys `synth_ecp5 -nowidelut` and
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only`
on `digitizer_fabric`. The gain of each step is shown in the table below. Steps
that changed fewer than about 10 cells are within the scatter of the LUT
mapping, which moved by up to 15 cells on rewrites of the same function.

| Step | TRELLIS_COMB | FF | RAMW | Gain |
|---|---|---|---|---|
| before | 1,811 | 1,211 | 0 | |
| board time in m, gate compares, timing from the window | 1,474 | 1,120 | 0 | 337 |
| delay move ends at the goal | 1,371 | 1,070 | 0 | 103 |
| search parity bit, late flags per bit, eligibility table | 1,366 | 1,066 | 0 | 5 |
| shared incrementer and Gray encoder | 1,320 | 1,102 | 0 | 46 |
| lane word taken ahead and held | 1,292 | 1,102 | 0 | 28 |
| short counters through gates | 1,258 | 1,102 | 0 | 34 |
| tap step and run length through gates | 1,209 | 1,102 | 0 | 49 |
| gate compares in the stepper and the run, run middle | 1,146 | 1,100 | 0 | 63 |
| hit frame from the tag, gate compares, period step | 1,123 | 1,106 | 0 | 23 |
| CRC against the expected period | 1,111 | 1,106 | 0 | 12 |
| lint fixes | 1,114 | 1,111 | 0 | -3 |
| separate loop variables per process | 1,124 | 1,111 | 0 | -10 |
| count chosen a cycle ahead of its step | 1,125 | 1,143 | 0 | -1 |
| final, lock decision and run compare a stage earlier | 1,117 | 1,145 | 0 | 8 |

The final version saves 694 TRELLIS_COMB (38 %) and 66 flip-flops, and still
holds one DP16KD. Eight links need 8,936 TRELLIS_COMB instead of 14,488.

The final sources were placed and routed with `flow/ooc/digitizer_link.sh`
(`SEEDS="1 2"`, then `SEEDS="3"`, so that at most two nextpnr runs were side by
side). All three seeds meet both clocks, as the table below shows with the
figures of the record 2026-12-21-ooc-digitizer-link for comparison.

| Seed | link_clock before (MHz) | link_clock after (MHz) | core_clock before (MHz) | core_clock after (MHz) |
|---|---|---|---|---|
| 1 | 228.89 | 233.21 | 196.19 | 206.65 |
| 2 | 223.36 | 234.52 | 190.99 | 240.56 |
| 3 | 231.54 | 225.84 | 186.67 | 238.66 |

From the summary of the final run:

```
  seed 1   link_clock    233.21 MHz (target 200)  met  receiver.state_TRELLIS_FF_Q.Q -> receiver.delay_target_TRELLIS_FF_Q_8.CE, 1.12 ns logic 3.17 ns routing
  seed 1   TRELLIS_COMB 1117  TRELLIS_FF 1145  TRELLIS_RAMW 0  DP16KD 1  MULT18X18D 0
  seed 3   link_clock    225.84 MHz (target 200)  met  receiver.distance_3_fold_TRELLIS_FF_Q_7.Q -> receiver.expected_period_4_TRELLIS_FF_Q_5.DI, 1.29 ns logic 3.13 ns routing
```

Two routed runs failed on the way. With the counters sharing one incrementer
selected by the registered events, seed 1 reached 195.35 MHz on `link_clock`
(`late_seen` through the select and the 32-bit chain into `late_count`). The
count is now chosen a cycle ahead from the decision registers (a header decides
a lock or a loss, a hit word a late hit or a loss), which is exact because
events come only in slot phase 3. Seed 3 then reached 197.55 MHz, from `state`
through `lock_now` into the reset of `lock_age`. `align_ok` is now folded into
`header_good` in phase 2 (it changes only while aligning, which holds off phase
3), and the run position of a lane is compared a cycle before `evaluate`.

The flow script now calls `flow/ooc/ooc_report.py`, which reads the
nextpnr reports and prints the packed TRELLIS_COMB, TRELLIS_FF and TRELLIS_RAMW
of every seed beside the clock results. It was seen to fail on a missing
directory, a missing seed report and a target of 250 MHz.

Several attempts did not pay and were taken out again. Gate increments for the
two 10-bit FIFO pointers cost 20 cells more than the carry chains. A table for
the period time (24 times the superframe plus the cycle) cost 6 to 15, the
complement form of 126 - `SEND_WINDOW` cost 11, and one 32-bit compare of the
whole expected header instead of the four header checks cost 8. Forming the lane
header position without a subtraction changed nothing, since yosys had already
reduced it.

Some ideas were not built. The run tracking of the two lanes could share one
comparator only by taking the second lane a cycle later, but the chosen setting
is read three cycles after the last evaluation, and a later delay request would
be seen at the delay controls. The two delay steppers cannot share their
sequencer either, because the final moves differ in length and path. Deciding
the fold on the same stage as the unfolded offset would save about 16 cells, but
it changes the windows for one cycle after a change of `PIN_OFFSET` or of the
core phase, so it was left out. About 140 cells of each link are still in the
board time arithmetic, which every link of a side computes alike. One copy per
side would save most of them, but it changes the link's ports.

## 4 Checks

A randomized testbench compared the old link (the sources before this run, with
renamed modules) with the new one on every output, including the delay
controls, on every edge of `link_clock` and `core_clock`. It drove both from one
board time unit with random syncs, count jumps, unsynchronized periods and core
resets, and gave them lane bits from a delay model that follows the old link's
delay controls, with bits near a bit edge random. The word streams carried
random hits with tags around the send window, parity, `k` and idle-word errors,
header errors of every kind, lane slips, stuck lanes, bursts of random words,
link resets, counter clears, discards and changes of `PIN_OFFSET` and
`SEND_WINDOW`. A third of the runs placed the headers near an edge of the
timing window. Outputs were compared from link cycle 40 on, after the first
reset. The testbench was run with Icarus Verilog, two runs side by side.

| Sources | Runs | Link cycles each | Locks | Hit records | Status records | Result |
|---|---|---|---|---|---|---|
| final | 5 (seeds 9 to 13) | 100,000 | 35 | 32,521 | 41,616 | no difference |
| final, configuration changes and counter clears at 400 and 500 per million cycles | 4 (seeds 21 to 24) | 60,000 | 19 | 3,535 | 11,203 | no difference |
| earlier steps of this run | 24 | 100,000 | 117 | 62,463 | 144,938 | no difference |

Half of the runs near a window edge never lock, so they check the search and
the delay controls only.

The testbench was seen to fail on planted differences: the unfolded window of
age 0 one m-step short on its late side (found by 1 run of 16, and again on the
final sources, 24,790 mismatches from link cycle 6,407), the late-flag limit
moved from 2 to 1 (3 runs of 4) and the down-fold limit moved by one (1 run of
4). A folded window one m-step short on its late side was not found in 4 runs,
so the edges of the folded windows are exercised less than those of the
unfolded one.

The delay stepper was compared alone with the old one for 2 million random
cycles at each of HOME = 0, 37 and 100, with no difference, and failed on a
planted off-by-one in the up compare. The unit tests passed on the final sources
(`python3 -m pytest -q tests/unit/test_digitizer_link.py`, 9 passed in 203 s),
and `make lint-top` is clean for both images.

## 5 Not Run

The top-level testbench and the full-chip synthesis were not run, so the figures
of section 3 are per link out of context and the saving on the whole image is
inferred from them. Equivalence rests on random simulation, not on a proof. The
equivalence testbench drives `digitizer_fabric`, so the lane deserializers and
delays are covered by the unit tests only. It keeps the core phase fixed within
a run, and a change of the core phase takes the same path as a change of
`PIN_OFFSET`, which was exercised. The crossings are unchanged and, as before,
left to the full-chip crossing check.
