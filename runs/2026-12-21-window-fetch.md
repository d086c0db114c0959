# Full-Chip Fit With the Window Fetch

## 1 Cause

The barrel image needed 95,034 TRELLIS_COMB after packing (113.6 % of the
device) and 78,485 flip-flops (run record 2026-12-21-full-synth-fit-2), so
it could not be placed. The core took 58,528 of the LUT positions out of
context, of which the window capture took about 34,000: 16 capture ports,
each choosing nine slots of 24 bits from four placements and three frames,
with their decisions. The eight engine queues held the captured windows in
976 DPR16X4.

## 2 Changes

The core now keeps the band rows in window memories, one set per engine,
and the engine fetches its seed's window when the seed starts
(specification section 14 item 10, unit interfaces section 4.5, review
rows F1 to F4). A seed descriptor of 61 bits replaces the 263-bit window
at capture. The changes were made in the order of the table in section 3.

1. Window fetch. Banks by column and row modulo 4, one copy per frame
   parity, 32-cycle life. Descriptors leave the core two cycles earlier and
   the engines take two cycles more, so clusters reach the cluster queue
   in the same cycle.
2. Energy compares. The 946 compares of 13-bit energies in the seed test
   are `energy_compare` cells, a seven-CCU2C chain whose first half makes
   the carry of bit 0 and whose result leaves on a sum output.
   `scripts/open_carry_ends.py` sets a chain's first CIN and last COUT to
   "x" after synthesis where the logic never reads them, because
   nextpnr-ecp5 0.11 adds a feed-in CCU2C to every chain start that has a
   net, constants included, and a feed-out to every COUT that has one.
   A compare then packs in 14 positions instead of 17 (`>=`) or 26 (`>`).
   The proof (`scripts/prove_energy_compare.sh`, in `make test`) shows
   the chain equal to the plain compare on both CCU2C models and on the
   netlist after the fix-up, and fails on a wrong INIT.
3. Answer in bank order. The core returns twelve entries in the order of
   its banks with a row map, instead of rotating bank rows into window
   rows, and the engine sums all twelve (15 multipliers per engine
   instead of 12). The frame N + 1 window tests of the seed compare five
   bits, because a reach of 64 or more never has bit 5 set.
4. Endcap pairing. An endcap band writes half of its 24 banks per
   engine, and one memory now holds two banks three columns apart, which
   no window reads together. Without it the endcap would need 2,912
   DPR16X4, over the 2,613 that the device's RAM LUTs allow.
   Correction (2026-12-22): the 10,455 of nextpnr's "RAM LUTs" line are
   RAMW sites, one per logic tile, and each DPR16X4 counts four, so the
   device holds up to 10,455 DPR16X4, not 2,613 (a bel count of
   nextpnr-ecp5 0.11 for the LFE5U-85F). The limit that the pairing
   meets is the LUT positions: 2,912 DPR16X4 would take 17,472 of them,
   six each.

## 3 Results

Every figure was made with `flow/synth.sh barrel` (slang frontend,
`synth_ecp5 -nowidelut`) and `nextpnr-ecp5 --85k --package CABGA381
--speed 8 --pack-only` with the committed LPF. Rows 2 and 4 were
synthesized from the working tree between commits, as noted.

| Barrel image | TRELLIS_COMB | Of device | TRELLIS_FF | DPR16X4 | MULT18X18D |
|---|---|---|---|---|---|
| before (95b7615, run record 2026-12-21-full-synth-fit-2) | 95,034 | 113.6 % | 78,485 | 1,200 | 96 |
| widelut trial, `synth_ecp5` without `-nowidelut` (420a39a) | 99,522 | 119.0 % | 78,485 | 1,200 | 96 |
| window fetch, plain compares (working tree) | 89,264 | 106.7 % | 60,991 | 2,256 | 96 |
| with energy compares (5326028) | 82,062 | 98.1 % | 60,991 | 2,256 | 96 |
| answer in bank order, five-bit tests (working tree before 9e8e2de) | 77,216 | 92.3 % | 63,923 | 2,256 | 120 |
| column 0 in block RAM, frame choice a cycle after the read (d14fe4e) | 74,186 | 88.7 % | 66,755 | 1,808 | 120 |

The lines of the last pack log are:

```
Info:     Total LUT4s:     74808/83640    89%
Info:         logic LUTs:  37568/83640    44%
Info:         carry LUTs:  23704/83640    28%
Info:           RAM LUTs:   9024/10455    86%
Info: 	          TRELLIS_FF:   63923/  83640    76%
Info: 	        TRELLIS_COMB:   77216/  83640    92%
```

The last row also uses 156 block RAMs, 64 of them for window memories.
The endcap image packed to 94,990 TRELLIS_COMB before the change, 79,861
(95.5 %) at 9e8e2de and 77,914 (93.2 %) with 64,169 flip-flops and 120
block RAMs at d14fe4e. Wide LUTs made the image larger, so `-nowidelut`
stays. The window
memories take 1,792 DPR16X4 in the barrel (10,752 LUT positions), and
nextpnr's "RAM LUTs" line reads 86 %, four for each DPR16X4 against one
site per logic tile (see the correction in section 2).

Out of context, the core packed to 50,847 TRELLIS_COMB and 21,672
flip-flops after step 2 (58,528 and 40,996 before) and the engine to
1,936 and 3,090 after step 3 (2,434 and 2,671 before the fetch).

## 4 Checks

The top-level cases ran after every step: 27 passed, with the eight
strict expected failures unchanged. The core and engine unit testbenches
were rewritten for the new ports by a different author from the RTL, from
the unit interfaces, and each was seen to fail on planted errors. A
random-stream bench in the build folder ran the new core against the
previous one for three seeds of 20,000 cycles per image after each core
change: every descriptor field, the sweep count and every fetched window
that the interface defines matched (about 20,000 windows per run, no
mismatch), and a tie rule planted in the nearer test gave 120
mismatches. The engine was compared with the previous engine over
3,324,833 cycles in Verilator with no mismatch.

## 5 Not Checked

The OOC core run after step 2 reached 95.51 MHz on seed 1, against 167 MHz, in the memory read
and frame choice of the window fetch, which were then split into two
cycles. The engine with twelve products reached 148.26 and 166.58 MHz on
seeds 1 and 2, against 174.92 and 170.94 before, on the quotient
multipliers and the queue's jump logic. After the split the core
reached 103.71 and 100.42 MHz, and with the window tests in the read
cycle (1886a08) 108.54 and 123.20 MHz, in the frame choice that
follows the read. With column 0 in block RAM (85ed112) it reached
101.70 and 105.51 MHz, from the block RAM's read data (4.10 ns after the
clock) through the time sum into the nearer test, and packed to 40,892
TRELLIS_COMB.
