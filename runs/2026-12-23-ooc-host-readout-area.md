# Out-of-Context Run, Host Port and Readout Area and Timing

## 1 Result

The host part (host port, register bank, configuration memory and
loader) and the readout were reworked at the causes named in run records
2026-12-22-ooc-host-port and 2026-12-22-ooc-readout-monitor, and timed
alone with `flow/ooc/host_port.sh` and `flow/ooc/readout.sh` on seeds 1
to 3 side by side. The "before" runs were made again on the same tools
at e209cc7 and gave the figures of those records. The host figures
"after" are from eeb136f, the readout figures from 84aaa8b.

The transmit clock now meets its target of 167 MHz on every seed, and
the receive clock on two of three. The readout gains about 25 MHz on the
core clock but still misses 167 MHz. Neither unit meets its share of the
row "Register bus, Ethernet, readout, commands" (5,000 LUT positions,
4,500 flip-flops, 12 block RAMs): together they pack to 10,076 positions
and 4,805 flip-flops, against 10,246 and 4,470 before.

| Unit, run | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | Clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| host part, before | 5,548 | 2,656 | 16 | 3 | `rgmii_tx` | 161.24 | 160.77 | 160.38 |
| | | | | | `rgmii_rx` | 170.65 | 162.21 | 170.91 |
| | | | | | control (83) | 107.49 | 112.96 | 110.46 |
| host part, after | 5,340 | 2,839 | 16 | 3 | `rgmii_tx` | 183.05 | 182.55 | 177.62 |
| | | | | | `rgmii_rx` | 175.35 | 177.37 | 164.80 |
| | | | | | control (83) | 109.23 | 109.21 | 108.91 |
| readout, before | 4,698 | 1,814 | 101 | 9 | core | 131.65 | 129.35 | 128.62 |
| | | | | | event (`rgmii_tx`) | 202.72 | 196.43 | 190.33 |
| readout, after | 4,736 | 1,966 | 101 | 9 | core | 158.33 | 159.29 | 152.86 |
| | | | | | event (`rgmii_tx`) | 195.58 | 193.01 | 203.33 |

Clock figures are in MHz against 167 unless given. The core clock of
the host part (configuration memory port B and loader) met its target
on every seed in both runs (191.09 to 197.01 MHz).

## 2 Causes and Fixes

### 2.1 Register bank

The read multiplexer over the 48 counter words of the other units
(1,536 bits) took 1,478 of the bank's 2,117 LUT4 when the bank was
synthesized alone, and 639 without those words. The words are now read
through one registered enable per word and an AND-OR, which brought the
bank to 1,771 LUT4 and 48 more flip-flops. Two words' bits fit one LUT4
and an OR tree of 24 inputs follows, about 1,050 LUTs for 32 bits, so
this form is close to the floor of any logic that selects among
parallel buses. A keep attribute on the pairs gave 1,758, no better. A
larger cut needs the counters in a RAM, written by the domain that
counts them, which changes the units that own them and their crossings.
Their synchronizers at the top level hold about 3,550 flip-flops.

### 2.2 Transmitter and receiver

The transmit clock failed on the choice of the event header word from a
20-way case on `next_word` (1.65 ns logic, 4.55 ns routing). Each word
is sent over two cycles, so the word's group of four is now chosen in
the cycle of the high byte before it and the word in the cycle of the
low byte, with both steps held in registers decoded a cycle ahead. The
event lengths are registered once, so the header sum no longer samples
the length memory. This costs 80 flip-flops of group words.

The receive clock failed on the byte index into the MAC compare and the
address compares. The destination MAC is compared with a byte chosen a
cycle ahead on a one-hot step, the field ranges and the first bytes of
the address fields are decoded one byte ahead from the current index,
the UDP test and the payload bytes left are kept as flags, and the
learnt host address is taken a cycle after the decision, because its
enable reaches 81 flip-flops. Decoding the ranges from the incremented
index instead ran at 152.86 and 153.21 MHz, because the incrementer
came into the path.

### 2.3 Readout

The worst paths before ran from one hit scan's frame compare through
the priority choice of the four scans into another scan's enables and
into the insert key, and from the picked bitmap word into the summary.
The fixes, each kept because it passed the readout tests and raised the
worst seed:

- The four hit scans hand over in turn, one cycle in four each, so a
  scan's handover depends only on its own compare, and the insert takes
  the record of the scan whose turn it is.
- A pick that empties its bitmap word clears the summary bit a cycle
  later. Such a record then waits one cycle more (SETTLE), so the
  first-set search has passed the word before the next pick.
- The block notes are read at a registered address, the hit scans count
  their records down in place of comparing positions, the frame range
  of the cluster scan is taken from A - R once per event, and a damaged
  cluster record is marked a cycle after its use.
- The summary bit of an insert's word is looked up in two stages, its
  group of sixteen with the key and the bit in the next cycle, with the
  word marked meanwhile forwarded. The bitmap is read at a register
  that follows the insert key or the search, kept in distributed RAM by
  attribute, because Yosys otherwise took it as a tenth block RAM.
- The record list is written on every placement at the end of the list,
  so its byte enables skip the bit test, and the key map a cycle later.
  The first word of a record goes from the list's output straight into
  its own register.
- The settings copy computes `TOWER_MAP_PRESCALE` - 1 once, and the room
  for the largest event is tested a cycle early.
- The accept age limits (240 frames old, 64 ahead) are compared as bit
  patterns of the board age, without the second subtractor and the
  carry chains of the compares, 33 `CCU2C` fewer.

Four attempts were dropped. Testing the next word for a single key as
it is read from the bitmap, in place of the summary write a cycle later,
gave 102.16 to 105.69 MHz. Decoding the lowest bit of the next word as
it is read put the distributed RAM read and the priority encoder in one
cycle, 129.30 and 133.94 MHz, and the same with a nibble search gave
144.26 to 152.44 MHz. Registering the list output before the buffer
write, one more cycle per record, made `test_dense_frame` mark its
second event incomplete and `test_busy_at_high_water` send one event
more than the reference, because the events took longer.

The remaining worst paths are these:

```
seed 1  clock  158.33 MHz  pair[2].history.wanted -> bitmap read address, 1.48 ns logic 4.84 ns routing
seed 2  clock  159.29 MHz  group_any -> bitmap read address, 1.65 ns logic 4.62 ns routing
seed 3  clock  152.86 MHz  group_any -> bitmap read address, 1.65 ns logic 4.89 ns routing
```

Routing takes three quarters of each path, between the four history
block RAMs, the list and key map block RAMs and the bitmap.

## 3 Area by Module

The figures below are LUT4 plus two per CCU2C and flip-flops from
`synth_ecp5 -nowidelut -noflatten` of the out-of-context tops.

| Module | Before | After |
|---|---|---|
| register bank | 2,148 / 390 | 1,779 / 438 |
| host protocol engine | 1,278 / 501 | 1,278 / 501 |
| host transmit with CRC | 792 / 258 | 729 / 362 |
| host receive with CRC | 692 / 466 | 706 / 497 |
| readout assembly | 2,630 / 1,024 | 2,430 / 1,136 |
| hit history, each of 4 | 265 / 168 | 304 / 178 |
| event buffer | 194 / 76 | 194 / 76 |

The readout's assembly is dominated by the sort of the records (key
bitmap, summary, first-set search and key map) and by 20-bit frame
arithmetic, with 255 CCU2C (510 positions) in carry chains.

## 4 Checks

`tests/unit/test_host_port.py` (18 passed) and
`tests/unit/test_readout.py` (13 passed) ran on the final RTL with
`pytest -n 6`. Three tests are new. `test_counter_words_of_other_units`
reads all 48 counter words, each with its own pattern, and the unmapped
words between them. It passed on the register bank of e209cc7 and on the
new one, and failed when the index of `MAP_OVERRUN` was moved by one.
`test_settings_act_while_synchronized` lowers and raises `READOUT_HIGH`
while the board is synchronized and checks `readout_high` within eight
cycles. It failed on a copy of the readout that takes its settings only
while unsynchronized or flushing, as before. `test_accepts_far_ahead`
sends accepts 100 and 60 frames ahead of the board frame. It passed on a
copy with the earlier subtractor form of the rule and failed when the
block of the board age that counts as ahead was moved by one. Both unit
benches now build under a name of their own and rename, because workers
that built together ran a half-written image.

The host port and register bank keep their ports, so the 18 stimuli of
the host tests were run again on the host RTL of e209cc7 in the same
bench. Every log (each frame from the board with its time, counters and
PHY registers) is identical to the new RTL's. The readout's port
changed, so its events were compared with the reference model only, by
the readout tests.

`make test` on the RTL of 487e37a, before the last readout change,
passed in 27 min 49 s on a loaded machine: 592 passed and 20 strict
expected failures in the suites other than the top-level cases (two
tests more than before), and 8 passed and 36 strict expected failures in
the top-level cases, as before.

The endcap image of 1b9654f was synthesized with `flow/synth.sh`
(21 minutes) and `scripts/crossings.py` run on it. It found the two new
transmitter registers that sample the length memory and the two listed
groups that no longer do, all four fixed in `constraints/crossings.tsv`,
and then gave 113 groups and no error. Packed, that image holds 89,270
LUT positions, 58,230 flip-flops and 157 block RAMs. The barrel image
of 487e37a gave 113 groups and no error as well.

The tree of 487e37a, synthesized for the endcap with the hierarchy kept
(`flow/synth_units.sh`, 17 minutes), gives the row 9,734 LUT positions,
5,317 flip-flops and 12 block RAMs, against 9,978, 4,982 and 12 at
02d4063 (run record 2026-12-22-full-chip-reworks). The flip-flops added
are the pipeline registers of sections 2.2 and 2.3.

## 5 Not Checked

The endcap's crossings were checked on 1b9654f only. The host tree
changed after it only inside the MAC domains, and the barrel check of
487e37a covers the shell. The last readout change (84aaa8b) changed no
register that crosses a clock and was not synthesized in a full image or
run through `make test`, only through the readout tests. No routed
crossing delay and no hold figure exists. The assembly times of the
specification's section 9.3.4 are arithmetic, not measured. The
top-level testbench still drives the PHY idle, so no top-level case
reads an event or a counter over UDP.
