# Out-of-Context Run, Engine Area

## 1 Result

The timing and shape engine (`rtl/engine/engine.v`) packs to 2,427
TRELLIS_COMB out of context, against 2,744 for the version before (11.6 %
less), and meets 167 MHz on all three seeds of `flow/ooc/engine.sh`. The aim
of 1,400 per engine was not reached. The flip-flops rise by 167 per engine,
because 186 of them now register the products. The port list,
`ENGINE_LATENCY`, the 12 multipliers and the one block RAM are unchanged.

Every area figure below was made with yosys `synth_ecp5 -nowidelut`
(`read_verilog -DSYNTHESIS`, as in `flow/ooc/engine.sh`) and `nextpnr-ecp5
--85k --package CABGA381 --speed 8 --out-of-context --pack-only`. Fmax is the
routed figure of `nextpnr-ecp5 --placer static --freq 167` with the options of
`flow/ooc/engine.sh`.

| Version | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | Fmax seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|---|
| before (HEAD) | 1,418 | 232 | 124 | 2,744 | 2,504 | 150.33 / 174.25 / 171.44 |
| after | 951 | 301 | 122 | 2,427 | 2,671 | 177.27 / 170.77 / 172.92 |

The HEAD version measures 2,744 rather than the 2,727 of the run record
2026-12-21-ooc-engine, because the engine changed after that run. It misses
167 MHz on seed 1, on a multiplier path. The last lines of `flow/ooc/engine.sh`
for the new version are:

```
  LUT4              2427 / 83640
  flip-flops        2671 / 83640
  RAM LUT pairs      122 / 10455
  seed 1   clock        177.27 MHz  pass
  seed 2   clock        170.77 MHz  pass
  seed 3   clock        172.92 MHz  pass
```

## 2 Changes

The table below gives each kept change in the order it was made, with its
packed figures and the Fmax of seeds 1, 2 and 3 of that version.

| Change | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | Fmax (MHz) |
|---|---|---|---|---|---|---|
| before | 1,418 | 232 | 124 | 2,744 | 2,504 | 150.33 / 174.25 / 171.44 |
| sums of three as two adders, bit count and narrow test in logic | 1,142 | 310 | 124 | 2,660 | 2,504 | 169.84 / 157.90 / not run |
| seed counts per frame replaced by `frame_end` | 957 | 310 | 124 | 2,475 | 2,477 | 161.08 / 166.94 / 173.55 |
| `keep` taken off the prepared head outcomes | 913 | 310 | 122 | 2,419 | 2,477 | 173.49 / 167.22 / 173.82 |
| cut set chosen by AND-OR over a one-hot set | 890 | 310 | 122 | 2,396 | 2,482 | not run |
| deadline of a jump cycle kept as before | 949 | 310 | 122 | 2,455 | 2,488 | 163.77 / 172.35 / 170.53 |
| product register beside each multiplier | 952 | 310 | 122 | 2,458 | 2,674 | 169.66 / 166.64 / 167.31 |
| `keep` taken off the skip pointer | 941 | 310 | 122 | 2,447 | 2,674 | 175.32 / 170.13 / 171.61 |
| tags modulo 16 | 951 | 301 | 122 | 2,427 | 2,671 | 177.27 / 170.77 / 172.92 |

Yosys turns a sum of three operands into a carry-save layer in LUTs (two LUTs
per bit) ahead of one carry chain. Two chained adders cost one carry chain
position per bit instead, but `alumacc` merges them again, even through a
`keep` wire. Bit 0 of the first sum now trades places with bit 0 of the third
operand, which leaves the sum unchanged and the two adders apart. This gave
most of the first row, in the energy partials, the sum, the three numerator
partials and the numerator.

Each queue counted the seeds of every frame slot, 16 four-bit counters in
all, with an increment, a decrement, a clear and both outcomes of the start
decision. Because the entries of a queue are in capture order, the seeds of
the expiring frame are the entries from the read pointer up to the write
pointer after that frame's last band. That pointer (`frame_end`) is now
latched in band 3, and the count is its distance from the read pointer. This
holds when the frame field of every window equals the sweep frame, as the
unit interfaces (section 4.5) require.

The counters had one more effect. In the cycle in which the sweep count jumps,
the deadline set up for the next cycle took the frame slot of the new count.
The queue empties in the next cycle, but the pending drop frame was still
rewritten, and the equivalence bench below found `drop_frame` differing for
drops still being reported (3 cycles in 100,000 with a jump every 2,500
cycles). That case is now computed from the pointers for bands 0 to 2 of the
old count, the only bands in which drops are still pending. Both outcomes of
the start decision are registered and chosen in the next cycle, because the
first version put the decision in front of the jump logic and reached 141.48
MHz on seed 2.

The tag compare needs only four bits. When the head of one queue is not the
next seed, the seeds between them are all in the other queue, which holds at
most 15, so tags modulo 16 never alias. The 4-bit tag adders then map to LUTs
instead of carry chains.

## 3 Multiplier Paths

Most failing paths of every version, HEAD included, run from a multiplier
operand register through a MULT18X18D (3.07 ns) to its product register, with
1 to 2 ns of routing on each side. The products are now registered once more
(`product_3`), so that `product_2` only feeds a register and can sit beside its
multiplier. The numerator path had two cycles of delay before the quotient
multipliers, so the moment sums move one stage later and the shift moves into
stage 6 without a change of latency. This costs 186 flip-flops per engine.

Eight seeds were placed for the versions in the table below. Every path that
misses 167 MHz in it runs through a multiplier, except seed 2 of the version
without product registers, which runs from the next tag through the start
decision to a queue head.

| Version | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | Pass |
|---|---|---|---|---|---|---|---|---|---|
| before (HEAD) | 150.33 | 174.25 | 171.44 | 171.26 | 166.56 | 171.29 | 175.47 | 169.95 | 6 |
| final without product registers | 166.86 | 165.23 | 162.00 | 167.11 | 173.64 | 153.54 | 163.08 | 168.49 | 3 |
| final | 177.27 | 170.77 | 172.92 | 173.73 | 167.67 | 171.35 | 169.29 | 171.23 | 8 |
| frame bits from the queue RAM (not kept) | 176.09 | 158.28 | 173.34 | 150.65 | 172.80 | 170.59 | 175.65 | 166.64 | 5 |

## 4 Changes That Did Not Pay

The table below lists what was measured and not kept.

| Change | TRELLIS_COMB | Reason |
|---|---|---|
| `keep` taken off the start decision too | -120 | 147.75 / 140.77 MHz on seeds 1 and 2 |
| frame bits of the head read from the queue RAM, no head copies for queue 1 | -59 | 158.28 MHz on seed 2, 5 of 8 seeds pass |
| three pattern compares per carry chain | +21 | longer chain, no feed-in saved |
| clamp as bit tests | +3 | Yosys had already reduced the compares |
| 4-bit `<=` as a logic function | -2 | not worth the code |
| 21-bit borrow instead of the 24-bit frame subtraction | -2 | not worth the code |
| jump cycle logic without registered outcomes | -23 | 157.36 / 168.89 / 165.89 MHz |

The version with the frame bits in the queue RAM is a copy in the build
folder (`alt_head_frame_bits.v`) and passes the equivalence bench. It misses
only on multiplier paths, so it may be worth another look once the
multipliers use their own registers.

## 5 Where the Area Is

The two queues hold 230 bits per entry (the frame bits are not read) in 2 x 58
DPR16X4, and the head copies take 6 more. Each DPR16X4 packs to six
TRELLIS_COMB (four RAM LUTs and the two LUT positions of its RAMW slice), so
the queue RAMs are 732. The choice between the two queues' entries after the
read is a 2:1 multiplexer of about 230 LUTs. These two parts, about 960,
remain unless the entry gets narrower or the queues become one. No narrower
entry keeps the function, because the multipliers need every energy and
relative time after the queue, and a queue that takes two seeds in one cycle
needs two write ports. Removing one part at a time from an intermediate
version with `frame_end` gave the figures below.

| Part | TRELLIS_COMB |
|---|---|
| nine pattern compares | 165 |
| cut set choice, 28 bits out of 8 sets | 145 |
| numerator shift, 26 bits by 0 to 16 | 106 |
| rounding and clamp | 50 |
| normalization of the sum and leading zeros | 55 |
| queue control with its head copies | about 485 |

Each carry chain also costs about four TRELLIS_COMB, which nextpnr adds as
feed-in and feed-out cells (a 24-bit adder packs to 30).

## 6 Equivalence Bench

The HEAD engine was copied into the build folder
(`/var/cache/corrientes-l1t/h-engine/equiv`) with its module renamed
(`engine_ref`). A bench there (`equivalence_tb.v`, Icarus Verilog) drives both
engines with one stimulus from four random streams seeded by `+seed`:
traffic, windows, configuration and sweep. Traffic runs in phases of idle,
light, medium, one port every cycle and both ports every cycle for up to 60
cycles, which overruns the drain deadline. Windows carry the sweep frame,
random positions in either port order, random cut sets and touch masks,
energies from 1 to 8191 with both ends weighted, relative times from -192 to
191 and empty slots all zero. The configuration changes at random while
`config_update` is high for 1 to 24 cycles, and now and then while it is low,
with a pattern threshold of 0 included. The sweep count jumps to a random
count or near the wrap every 2,500 cycles (`+jumps`), skips forward now and
then, and resets of 1 to 4 cycles come about every 4,000 cycles. The bench
compares `cluster_valid` and `drop_valid` every cycle, `cluster` when
`cluster_valid` is set and `drop_frame` when `drop_valid` is set. Data on idle
cycles are counted apart and not checked, because the new pipeline carries
different values there.

The results of the final version are listed below.

| Run | Cycles | Clusters | Drops | Mismatches |
|---|---|---|---|---|
| seeds 71, 72, 73 | 3 x 100,000 | 187,680 | 24,521 | 0 |
| seeds 81, 82, 83, jump every 120 cycles | 3 x 40,000 | 71,215 | 8,348 | 0 |
| seed 91, relative times over all 10 bits, equal positions allowed | 30,000 | 18,164 | 1,852 | 0 |
| seed 21, frame fields unlike the sweep frame, random windows | 30,000 | 26,565 | 19,063 | 25,460 |

The last row is outside the interface and fails as expected, because
`frame_end` assumes that a seed's frame is the sweep frame at its capture. The
version with only the datapath changes passes the same run with no mismatch.
The bench was seen to fail on planted differences. With `late` taken as
greater instead of greater or equal it found 28 mismatches in 20,000 cycles
(seed 1), both in a copy of HEAD and in a copy of the final engine. A start
held back in one tag and band of the HEAD copy gave 973, and the jump logic of
the final engine limited to band 1 gave 1 (seed 31, a jump every 150 cycles).

## 7 Checks Run and Open

`tests/unit/test_engine.py` passes (8 tests), and `make lint-top` is clean for
both images. `read_slang` reads the engine without warning. The full-chip
synthesis was not run, and the engine was placed out of context only, so the
multiplier paths next to the DSP rows inside the full design are unchecked.
The 186 flip-flops of the product registers add 1,488 to the barrel image.
Using the multipliers' own input and output registers would save those
flip-flops and most of the routing on both sides, but Yosys does not infer
them, and simulation would need a MULT18X18D model. The equivalence covers
only windows whose frame field is the sweep frame, as section 6 shows.
