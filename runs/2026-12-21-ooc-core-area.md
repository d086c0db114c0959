# Out-of-Context Run, Core Area

## 1 Result

The core (`rtl/core/core.v`) packs to 58,528 TRELLIS_COMB in the barrel
image and 58,062 in the endcap image, against 67,766 and 69,199 for the
version before. The aim of 40,000 per image was not reached, and section 4
shows why it cannot be reached without a change of what the core captures.
The port list and the outputs are unchanged, cycle by cycle, in both images
(section 5). The flip-flops rise by 1,983 in the barrel and 1,757 in the
endcap, most of them for the reach carried along the pipeline.

Every Yosys and packing figure below was made with `read_slang` and
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA381 --speed
8 --out-of-context --pack-only`. Fmax is the routed figure of
`flow/ooc/core.sh` (static placer, 167 MHz target), seed 1 only.

| Image | Version | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | Fmax seed 1 (MHz) |
|---|---|---|---|---|---|---|
| barrel | before (HEAD) | 30,888 | 12,406 | 67,766 | 39,013 | not run (108.81 in run record 2026-12-21-ooc-core) |
| barrel | after | 40,882 | 6,506 | 58,528 | 40,996 | 126.45 |
| endcap | before (HEAD) | 30,969 | 12,882 | 69,199 | 38,772 | not run (113.55 in run record 2026-12-21-ooc-core) |
| endcap | after | 40,864 | 6,346 | 58,062 | 40,529 | 140.83 |

The HEAD figures were packed again for this record. They differ from the
67,897 and 69,312 of the run record 2026-12-21-ooc-core, because two reset
terms were added after that run, and HEAD itself was not placed again. The
last lines of `flow/ooc/core.sh` for the new version are:

```
barrel:
  LUT4             58528 / 83640
  flip-flops       40996 / 83640
  seed 1   clock        126.45 MHz  FAIL
endcap:
  LUT4             58062 / 83640
  flip-flops       40529 / 83640
  seed 1   clock        140.83 MHz  FAIL
```

Both images are faster than in the run record 2026-12-21-ooc-core (108.81
and 113.55 MHz), but neither meets 167 MHz. The worst path of each image now
lies in the capture decisions of stage 3 and is mostly routing, for example
in the barrel (7.91 ns, 5.73 ns of it routing):

```
clk-to-q 0.40  seed[50]
routing  1.80  port_row_now_LUT4_Z_4
routing  1.38  port_header_now[28]
routing  2.23  decide_port[2].around_row[3].around_column[2].present_LUT4_C
setup    0.00  capture_port[3].around_row[1].around_column[2].pick_p
```

In the endcap (7.10 ns) it starts at the late bit of a port's seed time, which
drives the nearer test of all 16 positions of the port.

## 2 Changes

The table below gives the barrel figures of each version in the order the
changes were made. The first row bundles five changes that were made
together, so their shares are estimated from small probe designs (section 3).

| Change | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| before (HEAD) | 30,888 | 12,406 | 67,766 | 39,013 |
| short compares in logic, band rows compared and summed once, close test with a low end per seed candidate instead of a reach per position, relative time bits by table | 41,493 | 6,726 | 59,803 | 40,394 |
| seed time and reach chosen in stage 2 | 41,119 | 6,726 | 59,429 | 39,813 |
| nearer test as one compare on the chosen sum | 41,099 | 6,726 | 59,409 | 39,813 |
| presence of the other frame's hit applied by the consumer | 40,208 | 6,726 | 58,518 | 39,826 |
| low end of the window per port (placed, not kept) | 39,173 | 6,534 | 56,907 | 39,826 |
| reach summed one stage early and carried to the capture, no low end (final) | 40,882 | 6,506 | 58,528 | 40,996 |

Every carry chain costs two more CCU2C after packing, one to feed its carry
in and one to bring its carry out to the fabric. A 6-bit compare is 3 CCU2C
in Yosys and 5 after packing, 10 LUT positions, where the same compare
written as plain logic maps to 9 LUT4. The 6- and 7-bit time compares (the
frame N + 1 window test of the seed, the close test and the nearer test of the
capture) are now written as a small function (`at_least`) that Yosys does not
turn into an `$alu`. The 13-bit energy compares stay carry chains, because
both forms take 17 positions and the chain is faster.

The view around a band is six rows in the barrel and four in the endcap, but
the row above is the last band row of the band before, and the row below the
first band row of the band after. Because the delay line shifts in every
cycle, anything computed per position of a band row is found for the row
above one cycle later, whatever the valid and follows bits say. The energy
pairs between the row above and the first band row are therefore taken from
the register of the pairs below the band one cycle before, the nearer-test
sums are formed for the band rows only, one stage early, and the reach of the
band positions (t + `WINDOW`) is formed once and carried along the pipeline to
serve the seed test, the reach of each port's seed and the close test. The old design
had one reach adder per view position for the capture and one per port for
the seed. The close test now compares the position's reach with the seed time
and the seed's reach with the position's time.

The seed time, its late bit and its reach are chosen per port as soon as the
seed is known, at the end of stage 2, so the capture decisions start from
registers. The sums of the nearer test lose bit 0, which never decides, and
the test becomes one 5-bit compare of the sum chosen by the late bit. The
relative time bits 9:6 of each slot (sign-extended corrected time plus the
frame offset) are read from a 16-entry table instead of a 4-bit adder.

The stored frame N / N + 1 pairs no longer include the presence of the frame
N hit, and the window bits handed to the capture no longer include the
presence of the other frame's hit. The consumer applies both from the
presence registers of frame N - 1 and N + 1, which hold the same delay-line
bit and row validity, so about 1,700 two-input LUTs go.

## 3 Changes That Did Not Pay

The table below lists what was measured and not kept. Probe figures are per
compare or adder, packed.

| Change | Effect | Reason |
|---|---|---|
| low end of the window (t - `WINDOW`) per port after the seed choice | -1,305 TRELLIS_COMB (barrel, against the version before it) | a carry chain after the seed decision, 111.94 / 107.25 MHz on seed 1 |
| frame N + 1 window test using the clear bit 5 of a reach of 64 or more | +147 | ABC mapped it worse |
| three 13-bit compares in one carry chain with guard bits | 18 instead of 17 per compare | nextpnr still adds feed cells per compare |
| compare as `{1'b0, a} - {1'b0, b}` sign bit | 13 instead of 10 (6 bits) | Yosys adds LUTs for the operands |
| 13-bit compare in logic | 17, same as the chain | kept as chain, faster |
| 6-bit sum in logic | 11 instead of 12 | 144 COMB in all, not worth the code |

The low end of the window per port saved 1,305 positions, but it put a 7-bit
subtraction behind the seed decision. The routed worst path of the barrel ran
through it (8.93 ns), and the endcap's worst path ran from a window copy
through 5.19 ns of routing into a reach adder and the frame N + 1 window test.
The final version drops the low end and forms the reach one stage early from
eight more window copies, at the cost of about 1,170 flip-flops.

## 4 Where the Area Is

Parts were removed one at a time from the version with the nearer test as one
compare (59,409 TRELLIS_COMB, barrel) to split the total.

| Part (barrel) | TRELLIS_COMB |
|---|---|
| capture data path (16 ports x 16 positions x 21 bits from three frames, row and column shift) | 19,058 |
| capture decisions (close, nearer, picks, sums, seed choice per port) | 15,128 |
| seed test, delay line control, headers and the rest | 25,223 |

The seed test holds 946 energy compares of 13 bits (about 282 same-frame
pairs, 576 pairs with frame N + 1, 64 thresholds and 24 halo pairs with frame
N - 1), at 17 positions each in either form, 16,100 in all, and 576 time
compares at about 9 each. The data path needs two LUT4 per position and bit
for the choice among three frames and one per bit for each of 12 row and 9
column multiplexers, 53 per bit and port, or 17,800 for 21 bits and 16 ports.
These two parts alone come to about 39,000 positions, so the aim of 40,000
needs a change of function or format, for example fewer ports per cycle or
fewer captured bits, which is for the specification to settle. No part was
found that repeats work between ports: the frame choice of a position depends
on the seed time of each port, and each pair of positions is compared once.

## 5 Equivalence Bench

The HEAD core was copied into the build folder
(`/var/cache/corrientes-l1t/h-core/core_reference.v`) with its module
renamed (`core_reference`). A bench there (`equivalence_tb.v`, with
`run_eq.sh` for Verilator and Icarus Verilog for four-state runs) drives both
designs with one random band stream in episodes of 256 cycles. Each episode
draws a hit density (2, 10, 35, 60 or 90 % or any), an energy mode (all 13
bits, 1 to 3 for ties, 0 to 20, near a base energy, near both ends), a raw
time mode (uniform, near the frame edges, a narrow cluster, half zero), gaps
of `band_valid` (none, 4 % or 29 %), jumps of the band sequence (none, 1.5 %
or 12 %, some next to the 24-bit wrap) and one-cycle resets (none or 0.5 %).
Entries of invalid bands and of absent hits carry random data. The window
(0 to 31) and the eight thresholds (0, small, near the base energy, or any)
change about every 1,500 cycles with `config_update` held for 30 to 49
cycles. Every output bit is compared in every cycle after an 80-cycle warm-up
with `!==`, except while `config_update` is high and for 8 cycles after,
because the two designs use different window copies, which settle in a
different order. Without this mask (`+strict`) those cycles do differ (64
in 50,000 cycles of each image, seed 777, all inside the masked windows).
The timeline raises `config_update` only while the board is unsynchronized or flushing, and takes its snapshot at the start of the
flush, so the copies have settled long before it falls.

The results of the final version are listed below.

| Run | Image | Cycles compared | Seeds captured | Mismatches |
|---|---|---|---|---|
| Verilator, 12 seeds x 20,000 cycles | barrel | 234,076 | 910,094 | 0 |
| Verilator, 12 seeds x 20,000 cycles | endcap | 230,932 | 789,944 | 0 |
| Verilator `+strict +fixed_config`, 3 seeds x 50,000 | both | 299,520 | 974,884 | 0 |
| Icarus, four-state, 1,500 cycles | each | 1,337 / 1,376 | 6,513 / 5,459 | 0 |

In the 20,000-cycle runs the capture took a frame N + 1 hit 75,687 times and
a frame N - 1 hit 71,571 times in the barrel, and 62,962 and 56,658 times in
the endcap.

The bench was seen to fail on planted differences. The nearer test of frame
N - 1 taken as `>` instead of `>=` in a copy of HEAD gave 33 to 84 mismatches
in each of three 20,000-cycle runs per image, and the row above the band
taken from the nearer-test sums one cycle too early in a copy of an
intermediate version of the new core gave 24 to 56. No permanent test was added to `tests/unit`, because the rules
did not change and the bench needs the old design.

## 6 Not Run or Open

`tests/unit/test_core.py` passes for both images (19 tests), and `make
lint-top` is clean. Only seed 1 was placed for each image, and HEAD was not
placed again. Neither image meets 167 MHz; seed 2 was not run for lack of
time, so the spread of the placer is unknown. The full-chip synthesis
was not run. The run record 2026-12-21-ooc-core and the design review table
still quote the old core figure of 67,897.
