# Out-of-Context Runs, Core With the Ownership Rule

## 1 Cause and fix

The core had no input for the halo codes, so the ownership rule of the
specification's section 4.6 was applied by the model only, and the
top-level cases `v2_edge_burst_left` and `v2_edge_burst_right` differed
from it in the count and candidate of frames 2734 and 2746. The map
store kept one halo code per frame and side, written by the early and
then by the final status record.

The map store now keeps the early and sent codes of each side apart from
the final code (`rtl/map/map_codes.v`), takes the flags "code is 2" of
frames F - 2 to F in cycle t + 6 of the read of F and passes those of F -
1 and F to the core as `band_codes` with every band of F. A halo entry
carries a priority bit in place of the seed-eligible bit. The core
registers six flags per side and turns the two compares of each pair of
an edge position and a halo position into the result of the rule with
one LUT each.

The specification's section 6.4 also compared the frame N + 1 hit of a
close pair with the frame-N boundary hits, which the core does not do
(top-level case `moderate_rate_drift`, frame 1366). The exact test costs
about 6,600 LUT positions and the own-position part alone about 1,280
(section 15.5.1), for pairs that the digitizers do not send, so the rule
was changed: a hit meets the other frame only as the boundary hit of its
own position. The model and the unit references follow.

Two faults of the core's specification tests were fixed. The endcap put
the higher of two seeds of one engine on port 2g when the left block's
seed lay in the lower row, and the first window answers after a reset
held unknown bits because the `WINDOW` copies formed a 24-stage chain.
The copies are now loaded in parallel. The endcap ports exchange blocks
in that case. Chosen among six candidates per port, the exchange first
took 245 LUT4 more than the core without it. Choosing the raw time by
block row, shared by the two ports, and the other fields from the row and
column of the chosen candidate brought that to about 90.

## 2 Results

Every row is `flow/ooc/core.sh` (read_slang, `synth_ecp5 -nowidelut`,
`scripts/open_carry_ends.py`, nextpnr-ecp5 `--out-of-context --placer
static --freq 167`) on the commit named, with the seeds named side by
side, never more than three at once. The barrel run of ea07666 took the
same commands by hand. LUT positions are `TRELLIS_COMB` after packing.
No core uses a block RAM.

| Image | Commit | LUT positions | Flip-flops | DPR16X4 | Fmax by seed (MHz) |
|---|---|---|---|---|---|
| allocation | | 26,500 | 24,000 | 36 EBR | 167 each |
| barrel | before (f2915d2) | 36,412 | 23,730 | 1,792 | 147.73, 161.32, 167.17 (1, 2, 3) |
| endcap | before (f2915d2) | 38,989 | 21,949 | 1,344 | 147.23, 148.08, 148.68 (1, 2, 3) |
| endcap | 03e3d62 | 39,297 | 22,063 | 1,344 | 149.08, 152.11, 145.96 (1, 2, 3) |
| endcap | ea07666 | 39,098 | 22,031 | 1,344 | 137.10, 148.99, 148.85 (1, 2, 3) |
| barrel | ea07666 | 36,435 | 23,762 | 1,792 | 144.18, 133.67, 104.34 (1, 2, 3) |
| endcap | 74ced87 | 39,032 | 22,031 | 1,344 | 150.60, 151.31, 143.29 (1, 2, 3) |
| barrel | 74ced87 | 36,416 | 23,762 | 1,792 | 163.00, 142.84, 150.90 (1, 2, 3) |

The slow seeds of ea07666 all end in the follows term of the band delay
line, which the code flags of both tile edges also read, so that its
fanout spread across the core (barrel seed 3):

```
routing 1.35 4.41 Net band_follows_LUT4_Z_D[2] (100,33) -> (95,38)
routing 4.49 9.08 Net band_follows (95,38) -> (32,75)
```

74ced87 gates the flags by `band_valid` instead. A valid band that does
not follow frame N comes only after a jump of the count, whose frames are
flushed. The endcap's seed 3 and the barrel's seeds 1 and 2 of that
commit were placed by hand from the netlists of the same run. Their worst
paths are those of the run record 2026-12-22-ooc-core-boundary, the
window memory read into the endcap answer (seed 3, 6.98 ns) and the
boundary record into the edge compare of the barrel (seed 2, 7.00 ns):

```
routing 0.90 5.41 Net store[7].bank_column[4].bank[1].even_above_..._Z_D[3] (84,4) -> (87,3)
routing 0.62 6.07 Net edge_near_next_LUT4_Z_21_D[2] (106,65) -> (107,61)
```

Synthesis alone (`stat`, LUT4 + 2 CCU2C + 6 DPR16X4) gave these endcap
figures for the variants tried on the way: 39,243 with the fields chosen
by row and column but the raw time among six candidates, 38,998 with the
exchange held at 0, which puts the rule itself at about 10 positions.

## 3 Not met and not checked

The core stays above its row of 26,500 LUT positions in both images
and misses 167 MHz on every seed. Against the core before this work the
endcap takes 43 LUT positions and 82 flip-flops more, the barrel 4 and
32 more. The endcap's best seeds are faster and its worst seed 3.94 MHz
slower (143.29 against 147.23 MHz). The barrel's slowest seed is 4.89
MHz below the earlier slowest, and no seed meets 167 MHz, where seed 3
did before. Fmax moves by up to 20 MHz between seeds of one netlist.

The top-level cases `v2_edge_burst_left`, `v2_edge_burst_right` and
`moderate_rate_drift` were run in Verilator on 03e3d62 (`pytest
tests/top/test_top.py --runxfail -k ...`): all 2,811, 2,811 and 1,437
trigger words match the model, and each still fails on the first
neighbor superframe after the first load of the frame count, which
belongs to the neighbor link. The core's decisions there were not
compared one by one. The model's trigger words of the two V2 cases are
unchanged by the new close-pair rule and code instant, and those of
`moderate_rate_drift` change in frame 1366 only.

The unit tests `tests/unit/test_core_spec.py`, `test_core.py`,
`test_map_store_spec.py` and `test_map_store.py` pass (75 and 46, with
4 strict expected failures of the map writer's one-hit rule). The new
ownership tests fail on the RTL before this work, which lacks the
`band_codes` port, and on a copy whose core ignores the codes (20 and 18
mismatches). The status port test fails on a copy whose halo table takes
the early records as well (11 mismatches). The whole `make test`, the
full-chip synthesis and the crossing check were not run on this tree.

The map store was placed out of context once, on seed 1 of the endcap
after the fix below (`IMAGE=1 SEEDS=1 flow/ooc/map_store.sh`). It packs
to 4,879 LUT positions and 3,502 flip-flops against its row of 4,500 and
3,500 and reaches 163.29 MHz against 167, where it took 4,469, 3,369 and
179.50 to 190.51 MHz before. The code tables take 16 `DPR16X4`, and
`scripts/open_carry_ends.py` reports 50 chains that take a constant
carry in and bring it out on S1, for which 50 `CCU2C` were added. The
first placement attempt failed: the two sides' both-ways flags were
written into one register from two processes, which simulated but which
Yosys turned into multiply driven nets. Each side now has its own
register. Seeds 2 and 3 and the barrel map store were not run.
