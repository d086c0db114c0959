# Out-of-Context Run, Engine Rework

## 1 Result

The timing and shape engine (`rtl/engine/engine.v`) was rebuilt for the
308-bit window answer of the unit interfaces (section 4.5), with nine
products, one seed queue, the cut set chosen from the configuration
loader's static buses and no configuration copies. One engine packs to
1,555 LUT positions and 963 flip-flops out of context and meets 167 MHz
on all six seeds placed. It meets its flip-flop row of 1,100 and misses
its LUT row of 900 by 655 positions. The specification's section 15.6
gives the arithmetic.

Every figure was made with `flow/ooc/engine.sh` (yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--out-of-context --placer static --freq 167`,
seeds side by side). The last lines of the final run are:

```
  LUT4              1555 / 83640
  flip-flops         963 / 83640
  RAM LUT pairs       26 / 10455
  EBR                  1 / 208
  multipliers         12 / 156
  seed 1   clock        183.28 MHz  pass
  seed 2   clock        187.62 MHz  pass
  seed 3   clock        185.56 MHz  pass
```

Seeds 4, 5 and 6 of the same netlist reach 190.59, 187.55 and 193.42
MHz. The report's "LUT4" line is `TRELLIS_COMB` and its "RAM LUT pairs"
line counts `TRELLIS_RAMW`, one per `DPR16X4`.

## 2 Steps

The table below gives each committed version with its packed figures and
the Fmax of seeds 1, 2 and 3.

| Version | TRELLIS_COMB | FF | DPR16X4 | MULT18X18D | Fmax (MHz) |
|---|---|---|---|---|---|
| before (f460d70, 296-bit answer, twelve products) | 1,946 | 3,090 | 26 | 15 | 172.12 / 156.81 / 163.43 |
| 308-bit answer, nine products, one queue | 1,614 | 1,260 | 30 | 12 | 172.21 / 177.21 / 154.94 |
| operand and product registers inside the multipliers | 1,624 | 833 | 30 | 12 | 171.26 / 171.09 / 173.94 |
| cut set by index, count check modulo 256 | 1,591 | 814 | 30 | 12 | 173.94 / 173.94 / 174.25 |
| pattern and count in flip-flops | 1,565 | 919 | 26 | 12 | 173.94 / 164.20 / 173.94 |
| quotient operands registered in the fabric | 1,555 | 963 | 26 | 12 | 183.28 / 187.62 / 185.56 |

The first version failed seed 3 on a product path, operand register to
MULT18X18D (3.07 ns) to product register, with 1.39 ns and 1.60 ns of
routing on its two sides. Each product multiplier now uses its own
operand and product registers, which removed 427 flip-flops and those
routes. Yosys does not infer these registers, so `engine_multiplier`
instantiates MULT18X18D under `SYNTHESIS` and holds a behavioural model
with the same two cycles otherwise. The unit test runs the random
traffic and the whole reciprocal table a second time with `SYNTHESIS`
defined, on a model of MULT18X18D written for the testbench
(`tests/unit/engine/mult18x18d_model.v`).

The version with pattern and count in flip-flops failed seed 2 on the
quotient path, block RAM output to a multiplier's operand register:

```
clk-to-q  4.10  4.10 Source recip_table.0.0.DOA11
routing   1.95  6.05 Net recip_data[11] (58,46) -> (45,34)
                     Sink low_multiplier.multiplier.B11
```

Registering only the table word in the fabric and leaving the
multipliers' table operand unregistered reached 130.75, 130.34 and
121.01 MHz, because nextpnr then gave the registered numerator operand
a setup of 2.63 ns. Both quotient operands are now registered in the
fabric and the multipliers keep only their product registers. The
critical path is now the block RAM output into its fabric register
(5.46 ns on seed 1).

## 3 Changes That Did Not Pay

Sums of four bits or fewer written as explicit ripple logic, so that no
carry chain is made for them, left the packed figure at 1,591 (carry
LUTs 444 to 436, logic LUTs 869 to 881), and were not kept.

## 4 Checks

`tests/unit/test_engine.py` passes, 15 tests and one strict expected
failure, in 10 s (`python3 -m pytest -q tests/unit/test_engine.py`). The
expected failure is the bench check that an answer with the map values
of the rows above and below the seed exchanged is caught. The engine
takes the window rows from the unused bank row alone, because the rows
of a window are consecutive, so that answer gives the same clusters.
The exchange of the seed row with the unused bank row is still caught.

The suite was run against four planted bugs in copies of the engine
(`ENGINE_RTL`): the seed rank of rotation 1 (6 failures), `late` as
greater than (5), the deadline in band 1 (3) and the cut set of the
neighbouring set (5). A copy with bits 0 and 1 of one multiplier's A
operand exchanged in the MULT18X18D instance failed the two runs on the
cell model, and a copy whose count check never sees a jump failed the
case of a count jump. `flow/ooc/engine.sh` now fails unless synthesis
gives one DP16KD and twelve MULT18X18D with their product registers. A
copy with the product register off stopped it with "1 DP16KD, 12
MULT18X18D, 0 registered". `verilator --lint-only -Wall` of the engine
alone is clean.

## 5 Open

The MULT18X18D instances are simulated only on the testbench's own model
of the cell, which was written from its port list and parameters and
not checked against the silicon or a vendor model. The count continuity
check sees no jump by a multiple of 256 counts, and the unit test drives
one jump only, from count 4,959 to count 20,013. The full chip was
neither synthesized nor placed with this engine, because the top level
still instantiates the old ports. The LUT row is missed.
