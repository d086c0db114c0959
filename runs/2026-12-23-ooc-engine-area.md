# Out-of-Context Run, Engine Area

## 1 Result

One timing and shape engine (`rtl/engine/engine.v`) now packs to 1,360
LUT positions and 1,014 flip-flops out of context, against 1,487 and 963
for the engine of e209cc7 measured the same way, and meets 167 MHz on
seeds 1 to 3. It keeps its ports, its latency of 14 cycles, one block
RAM and twelve multipliers. The row of the specification's section 15.6
(900 LUT positions, 1,100 flip-flops) is met for flip-flops and missed
by 460 LUT positions, 3,680 for eight engines. Section 3 shows why no
engine of the present arithmetic reaches 900.

Every figure was made with `flow/ooc/engine.sh` (yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--out-of-context --placer static --freq 167`,
seeds side by side). The script now opens the unused carry chain ends
with `scripts/open_carry_ends.py` and proves every changed chain with
`scripts/prove_carry_ends.py`, as `flow/synth.sh` does for the full chip
and `flow/ooc/core.sh` for the core. The last lines of the final run are:

```
  LUT4              1360 / 83640
  flip-flops        1014 / 83640
  RAM LUT pairs       27 / 10455
  EBR                  1 / 208
  multipliers         12 / 156
  seed 1   clock        188.61 MHz  pass
  seed 2   clock        189.29 MHz  pass
  seed 3   clock        184.57 MHz  pass
```

The report's "LUT4" line is `TRELLIS_COMB` and its "RAM LUT pairs" line
counts `TRELLIS_RAMW`, one per `DPR16X4`. The hierarchical synthesis of
the endcap image (`flow/synth_units.sh endcap`, tree a1587ee, 17 min)
gives the eight engines 10,690 LUT positions before packing (5,826 LUT4,
1,784 `CCU2C`, 216 `DPR16X4`), 8,112 flip-flops, 8 block RAMs and 96
multipliers, against 11,686 and 7,704 in the run record
2026-12-22-full-chip-reworks. The table below gives the
engine before and after. "Plain" is the packed figure without the
carry step, which the run record 2026-12-22-ooc-engine-rework used.

| Engine | TRELLIS_COMB | Plain | FF | DPR16X4 | EBR | MULT18X18D | Fmax seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|---|---|
| before (e209cc7) | 1,487 | 1,555 | 963 | 26 | 1 | 12 | 188.08 / 198.73 / 189.00 |
| after | 1,360 | 1,428 | 1,014 | 27 | 1 | 12 | 188.61 / 189.29 / 184.57 |
| row, section 15.6 | 900 | | 1,100 | | 1 | 12 | 167 |

## 2 Steps

The table below gives each step in the order it was made. The plain
figures come from `nextpnr-ecp5 --pack-only` on the same netlist, and
the one Fmax of a row without a `TRELLIS_COMB` figure from the script
before the carry step.

| Step | Plain | TRELLIS_COMB | FF | Fmax seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|
| before | 1,555 | 1,487 | 963 | 188.08 / 198.73 / 189.00 |
| queue banks by port | 1,493 | | 981 | not run |
| quotient shifted after the products, Yosys shifters | 1,503 | | 1,014 | not run |
| the same, shifters written largest step first | 1,440 | | 1,014 | 151.33 / 153.52 / 153.07 |
| late compare beside the rounding | 1,454 | 1,386 | 1,014 | 189.36 / 192.27 / 192.23 |
| window pattern from the entries, rounding bit as a carry | 1,446 | 1,378 | 1,014 | 197.55 / 190.22 / 183.12 |
| drops counted from one distance | 1,435 | 1,367 | 1,014 | 197.28 / 193.35 / 196.50 |
| clamp by bit tests, 23-bit operands | 1,428 | 1,360 | 1,014 | 188.61 / 189.29 / 184.57 |

The queue wrote two seeds a cycle into two banks by seed number, so
every written entry was a choice of the two ports (80 LUTs). Each port
now has its own bank, addressed by a row per capture cycle that brings a
seed, with the two valid bits of the row in one more `DPR16X4`. The
head is the second seed of its row once the first has started, or when
port 0 brought none. The drop counts still run on seed numbers, and the
row pointers follow them. This cost 18 flip-flops.

The numerator was shifted left by 16 - *k* before the quotient
products (26 bits by 0 to 16, 110 LUTs). The products now take the
unshifted numerator, and eleven bits of the product are taken from bit
16 + *k* on, with the table index from the bits of *S* below its
leading one. Yosys built both shifts at full width first (104 LUTs for
the quotient alone). Written as steps of 8, 4, 2 and 1 with the 16 as a
last choice, each step keeps only the bits still needed, and the two
shifts take 67 and 48 LUTs against 110 and 52 before.

That version also took the table index one bit off, which 29 unit
tests caught and which was fixed before the next step. It missed 167
MHz on every seed, because stage 11 then ran the rounding, the clamp and
the late compare in series:

```
clk-to-q  0.40  0.40 Source quotient_10_TRELLIS_FF_Q_2.Q
routing   0.82  1.21 Net quotient_10[2] (84,60) -> (85,60)
logic     0.35  1.57 Source mean_10_CCU2C_..._CCU2_COMB0.FCO
...
routing   0.86  2.81 Net mean_10_..._S0[0] (86,60) -> (85,59)
```

The late flag is now decided from the quotient in a chain of its own,
as q + b - T with q the quotient without its rounding bit b, beside the
rounding. The clamp decides every threshold outside -127 to 127 by two
static terms. The negated threshold is a chain on the static bus.
Written as three operands, Yosys mapped the compare to 32 LUTs; with b
entering through an extra low bit it is one 12-bit chain.

The window pattern was taken from the nine chosen multiplier operands
and then rotated to window order (27 LUTs). It is now taken from the
entries by the unused bank row directly (21). The drop count at the
deadline was formed from two prepared distances. It is now formed from
one, less one when a seed starts in that cycle (11 positions). Synthesis
mapped the clamp of the mean to a carry chain in some versions and to
LUTs in others, which moved the figure by 14 positions on changes that
did not touch it. The clamp is now written as bit tests.

## 3 Where the Positions Go

The table below attributes every LUT, carry cell (2 positions) and
distributed RAM (6) of the final synthesized netlist to the signal that
it drives. The sum is 1,330. Packing with open carry ends adds 30 feed
positions.

| Part | LUT positions |
|---|---|
| operand choice of nine products, 207 bits | 207 |
| numerator sum, 8 adders | 202 |
| cut set choice, 28 bits of 8 sets | 144 |
| quotient: upper sum, shift, rounding, clamp, late compare | 139 |
| seed queue banks and valid bits, 21 `DPR16X4` | 128 |
| energy sum, 8 adders | 124 |
| queue control, drop count, pointers | 100 |
| table index and exponent | 64 |
| flags: energy and count cuts, narrow compare | 49 |
| head choice, 40 bits | 40 |
| record fields in 6 `DPR16X4` | 36 |
| window pattern and count | 34 |
| seed energy choice | 26 |
| frame of the record | 24 |
| count continuity check | 13 |

Four parts set a floor that no rework of the rest removes. Each of the
nine multipliers must take one of two bank rows, because a product fixed
to one bank row leaves the other three rows, which are present whenever
that row is the unused one, to two multipliers. A choice costs one LUT
per operand bit, 207 in all. Nine operands need eight two-input adders
each for *S* and *M*, one position per bit in a carry chain, 326 in
all. The cut set choice cannot use a table of its own, because the unit
interfaces' section 2 allows no unit but the configuration loader a
copy of a configuration value, and an 8:1 choice takes about five LUTs a
bit. The queue must hold 14 seeds of 40 bits and take two a cycle. With the
record fields these come to about 840 positions before the quotient,
the normalization and the flags.

The DSP slices' `ALU54B` could add pairs of products beside the
multipliers and save most of the numerator sum. nextpnr-ecp5 0.11 gives
every `ALU54B` port no timing class (read in its source), so no path
through one would be timed, and it was not used.

## 4 Changes That Did Not Pay

The late compare written as one chain with a doubled threshold packed
to 1,470 plain, and the first form of it dropped the sign extension of
the threshold and failed 18 unit tests. It was not kept. The window
pattern from the entries alone made Yosys map the three-operand late
compare to a chain instead of LUTs and gained 2 positions, so it went in
only with the carry form of the compare.

## 5 Checks

`python3 -m pytest tests/unit/test_engine.py tests/unit/test_engine_spec.py
tests/unit/test_engine_previous.py` passes, 40 tests and the one strict
expected failure of the run record 2026-12-22-ooc-engine-rework.

`tests/unit/test_engine_previous.py` compares every output of the engine
cycle by cycle with the engine of e209cc7 (`engine_previous.v`,
generated by `tests/unit/engine/make_previous.sh`) on random streams:
traffic phases up to two seeds every cycle past the drain deadline,
answers with random row maps and entries, configuration changed every
300 cycles on average with late thresholds near the means half the
time, count jumps to random counts and near the wrap, and resets of 1 to
4 cycles. The results are listed below.

| Run | Cycles | Clusters | Drops | Mismatches |
|---|---|---|---|---|
| seeds 1, 2, 3, behavioural multipliers | 3 x 30,000 | 48,692 | 15,325 | 0 |
| seed 4, MULT18X18D cell model | 10,000 | 5,523 | 1,705 | 0 |
| seed 1, rounding bit left out of the late compare | 20,000 | | | 27 |

The last row is the planted fault of the test, which must be caught.
With late thresholds drawn over the full 9-bit range only, the same
fault gave no mismatch in 5,000 cycles, so thresholds near the means
were added. The unit tests catch that fault too (4 failures). The carry
proof of `flow/ooc/engine.sh` was seen to fail ("shape 7 differs on the
project model") on a copy of the opened netlist with one changed chain
cell's `INIT1` inverted. `make lint-engine` is clean. `make test` at
1230604 passed in 27 min: the other suites gave 595 passed and 20
strict expected failures, the top-level cases 8 passed and 36 strict
expected failures, the same cases as before.

## 6 Open

The LUT row is missed by 460 positions, for the reasons of section 3.
The flip-flops rose by 51 (row pointers and the quotient pipeline). The
full chip was not synthesized, placed or routed with this engine, and
the MULT18X18D instances are still simulated on the project's own
model only. The comparison bench covers answers whose frame field is
the capture frame, as the unit interfaces require, and relative times
from -192 to 191.
