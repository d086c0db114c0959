# Out-of-Context Runs, Core With Boundary Hits

## 1 Cause and fix

Before this work the endcap core packed to 44,867 LUT positions out of
context against its row of 26,500 and routed at 108.12 MHz against 167
MHz (run record 2026-12-22-ooc-core-rework). It compared seed
thresholds, compared every frame-N hit with the frame N - 1 and N + 1
hits of its eight neighbors (946 energy compares a cycle) and chose the
nearest of three hits for every window position.

The core now takes the 29-bit band entries and answers with the 308-bit
window of the unit interfaces, sections 4.4 and 4.5. The seed test
compares one boundary record per position and edge (specification
sections 6.3 and 15.5.1): 268 energy compares for frame N and 268
energy and six-bit time compares for the records in the barrel, 262 of
each in the endcap. Only the seed-eligible bit makes a candidate. The
window path keeps the window memories and takes the frame-N hit first,
so the time sum and nearer test of the old path are gone.
`WINDOW_LATENCY` stays 3 and the descriptors still leave eight cycles
after their band.

The first placement missed 167 MHz on control fanout, the follows terms
of the band delay line reaching a few hundred LUTs across the band:

```
routing 1.72 2.12 Net stage_follows[5] (78,33) -> (67,44)
routing 1.95 4.25 Net edge_partial_next_..._LUT4_Z_C[3] (67,44) -> (96,39)
```

Four changes followed, each placed on seeds 1 to 3 of both images.

1. The follows terms are formed a cycle ahead in registered copies, and
   every seed term but the pairs with the band below is combined a cycle
   before the decision. That partial result is one-hot in each 2x2 block
   and selects the descriptor fields (32d8127). The copies were first
   merged by Yosys, because `keep` sat on the registers; it works only
   on the `always` block, as the window memories' write copies already
   had it.
2. Each window memory registers its own read address and existence bit,
   and each strip column its own window bounds (387538e). The worst path
   had been one address register driving the reads of a whole engine.
3. The six-bit time compares are a tree of bit pairs, and the engines
   take their own `WINDOW` copies (0035b4d). The rippled compare mapped to
   a chain of five LUTs behind the distributed RAM read:

```
routing 1.09 2.60 Net store[3].bank_column[1].bank[2].odd_memory.0.2_DO[1]
routing 0.60 3.38 Net ..._DO_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[3]
routing 0.47 4.03 Net ..._DO_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[2]
```

4. The next band sequence is summed as the band arrives, so that the
   follows compare is an equality against a register, and the two window
   bounds are tested apart and joined in the next cycle (f2915d2). The
   worst path had run from `stage_sequence` through the 22-bit increment
   into the follows copies.

## 2 Results

Every row is `flow/ooc/core.sh` (read_slang, `synth_ecp5 -nowidelut`,
`scripts/open_carry_ends.py`, nextpnr-ecp5 `--out-of-context --placer
static --freq 167`) on the commit named, seeds 1 to 3 side by side. LUT
positions are `TRELLIS_COMB` after packing. No core uses a block RAM.

| Image | Commit | LUT positions | Flip-flops | DPR16X4 | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| allocation | | 26,500 | 24,000 | 36 EBR | 167 each |
| endcap | before (11b7a23) | 44,867 | 22,968 | 1,120 (32 EBR) | 108.12, not run, not run |
| barrel | 78d3136 | 35,885 | 21,381 | 1,792 | 135.23, 124.98, 136.67 |
| endcap | 78d3136 | 38,327 | 19,943 | 1,344 | 123.89, 122.49, 136.46 |
| barrel | 32d8127 | 35,671 | 21,162 | 1,792 | 134.77, 131.79, 132.70 |
| endcap | 32d8127 | 38,217 | 19,756 | 1,344 | 142.49, 134.54, 139.88 |
| barrel | 387538e | 36,478 | 23,796 | 1,792 | 142.05, 140.25, 141.94 |
| endcap | 387538e | 38,431 | 22,271 | 1,344 | 148.19, 127.75, 148.17 |
| barrel | 0035b4d | 36,953 | 23,836 | 1,792 | 152.49, 127.84, 134.48 |
| endcap | 0035b4d | 38,643 | 22,311 | 1,344 | 121.64, 140.39, 146.89 |
| barrel | f2915d2 | 36,412 | 23,730 | 1,792 | 147.73, 161.32, 167.17 |
| endcap | f2915d2 | 38,989 | 21,949 | 1,344 | 147.23, 148.08, 148.68 |
| barrel | trial, not kept | 36,346 | 23,778 | 1,792 | 151.33, 161.06, 161.76 |
| endcap | trial, not kept | 38,959 | 22,029 | 1,344 | 153.85, 150.83, 143.23 |

The trial rows gave each strip column its own copy of the answer's frame
parity and side, against the endcap's choice and column selection paths.
The barrel lost its passing seed and one endcap seed fell, so the change
was not kept.

The seed test alone, synthesized from 32d8127 with the window path cut
out and packed, takes 14,159 LUT positions and 11,535 flip-flops in the
barrel and 13,807 and 11,641 in the endcap, close to the 14,304 and
14,100 of the specification's section 15.5.1. The rest is the window
path, whose memories alone take 10,752 positions in the barrel and 8,064
in the endcap at six per `DPR16X4`.

## 3 Not met and not checked

Neither image reaches its row of 26,500 LUT positions; section 15.5.3 of
the specification gives the arithmetic. Only seed 3 of the barrel meets 167 MHz
at f2915d2. The worst paths left are the window memory read into the
window test (barrel seeds 1 and 2, 6.77 and 6.20 ns, about three quarters
routing), the frame choice and four-way column selection of the endcap
answer (endcap seeds 2 and 3, 6.75 and 6.73 ns) and the band sequence
compare into the follows copies (endcap seed 1, 6.79 ns):

```
routing 1.68 2.08 Net store[7].bank_column[1].bank[1].odd_address_1_..._Q[3]
routing 1.43 3.69 Net store[7].bank_column[1].bank[1].odd_memory.0.2_DO[0]
routing 1.29 5.18 Net band_follows (79,38) -> (76,50)
routing 1.44 6.79 Net band_follows_LUT4_D_Z (76,50) -> (74,37)
```

The flip-flops of the barrel, 23,730, are 270 below the row, so a
further register stage in the window path has little room. Fmax moved
by up to 25 MHz between seeds of one netlist, so single-seed figures
decide little.

The unit testbench (`python3 -m pytest -q tests/unit/test_core.py`) gave
40 passed and 2 strict expected failures after every change. The top
level still instantiates the old core ports, so no top-level case, no
full-chip synthesis and no crossing check was run with this core.

Two faults planted in copies of `core.v` (`CORE_RTL`) were caught: the
frame N - 1 edge losses left out of the seed decision failed
`test_boundary_hit_at_window_edge` in both images, and a strict tie in
the edge compare failed `test_ties_in_every_direction`. The golden seed
test and window agree with the model's clustering on streams that keep
the input rule (`test_golden_against_model`, WINDOW 0, 7, 20 and 31).
With close pairs across a frame edge they differ, because the core
compares boundary hits only (specification section 15.5.1), and
`test_close_pairs_against_model` is a strict expected failure for that
reason.
