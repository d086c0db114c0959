# Out-of-Context Run, Core Against Its Allocation

## 1 Result

The core (`rtl/core/core.v` at 11b7a23, unchanged in this run) was
synthesized out of context for the endcap, the larger image of the
architecture's resource bar, to give the starting point of the rework
toward the core's row: 26,500 LUT positions, 24,000 flip-flops and 36
block RAMs. The rework itself (boundary hits of the one-hit rule, the
seed test without threshold compares, the 29-bit band entry and the
308-bit window answer of the unit interfaces) was not made, so the
table has no "after" row.

| Endcap core | TRELLIS_COMB | TRELLIS_FF | DP16KD | DPR16X4 | Fmax seed 1 (MHz) |
|---|---|---|---|---|---|
| allocation | 26,500 | 24,000 | 36 | | 167 out of context |
| before (11b7a23) | 44,867 | 22,968 | 32 | 1,120 | 108.12 |
| after | not made | not made | not made | not made | not made |

The core is 18,367 LUT positions over its row, and within the row in
flip-flops and block RAM. The estimate of the specification's section
15.5 for the fetch path with the reworked seed test is 27,300, still 800
over.

## 2 Method

The synthesis is the one of `flow/ooc/core.sh`, run by hand on an export
of the commit:

```
read_slang -D SYNTHESIS --blackboxed-module CCU2C sim/primitives/CCU2C.v \
    rtl/common/energy_compare.v rtl/core/core.v -G IMAGE=1 --top core
synth_ecp5 -nowidelut -top core -json core.json
python3 scripts/open_carry_ends.py core.json
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only ...
timeout 1500 nextpnr-ecp5 ... --placer static --seed 1 --freq 167 ...
```

Yosys gave 23,821 LUT4, 7,159 CCU2C, 1,120 TRELLIS_DPR16X4, 32 DP16KD
and 22,968 TRELLIS_FF. The pack log reads:

```
Info:               DP16KD:      32/    208    15%
Info:           TRELLIS_FF:   22968/  83640    27%
Info:         TRELLIS_COMB:   44867/  83640    53%
Info:         TRELLIS_RAMW:    1120/  10455    10%
```

Seed 1 routed in about 13 minutes and misses the out-of-context target
of 167 MHz, a third above the core clock:

```
Info: Max frequency for clock 'clock': 111.59 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'clock': 108.12 MHz (FAIL at 167.00 MHz)
```

The first line is the estimate after placement, the second the routed
figure. The worst path starts at the read data of a column-0 window
memory in block RAM (4.10 ns after the clock) and runs through the time
sum into the nearer test of the fetch, as in the run record
2026-12-21-window-fetch:

```
clk-to-q  4.10  4.10 Source store[7].bank_column[0].bank[1].block.even_memory.0.0.DOA8
routing   1.41  5.51 Net store[7].bank_column[0].bank[1].even_read[8]
```

## 3 Not Run

The barrel image was not synthesized, and only seed 1 of the endcap was
placed. The tests were not affected, because the RTL did not change:
`python3 -m pytest -q tests/unit -k core` gave 26 passed,
and the model tests `tests/model/test_clustering.py` and
`tests/model/test_review.py` gave 47 passed and 8 expected failures.
