# Out-of-Context Run, Readout and Monitor

## 1 Result

The readout (`rtl/readout/`) and the monitor (`rtl/monitor/`, time
histograms and scope) were built at full function and timed alone with
`make ooc-readout` and `make ooc-monitor` (`flow/ooc/readout.sh`) on seeds
1 to 3. The core clock is timed at 167 MHz, the readout's event clock
(`rgmii_tx`, 125 MHz) at 167 MHz and the monitor's control clock (62.5 MHz)
at 83 MHz, each a third above its clock. After the second pass the
readout's event clock meets its target on every seed, but neither unit
meets its core clock target, and the readout misses its area row, so both
stay open.

The table below gives the packed figures of the last run of each unit
against the rows of the specification's sections 15.8 and 15.9.

| Unit | Commit | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D | Core clock, seeds 1/2/3 (MHz) | Other clock (MHz) |
|---|---|---|---|---|---|---|---|---|
| readout, allocation | | 1,500 | 1,000 | | 9 | 0 | 167 | 167 (event) |
| readout, first run | 65a2137 | 4,449 | 1,948 | 98 | 9 | 0 | 80.38 / 80.13 / 83.63 | 115.66 / 119.32 / 123.30 |
| readout, first pass | 236c362 | 4,588 | 1,738 | 101 | 9 | 0 | 103.09 / 100.35 / 93.85 | 145.14 / 134.39 / 137.32 |
| readout, second pass | 3885b11 | 4,698 | 1,814 | 101 | 9 | 0 | 131.65 / 129.35 / 128.62 | 202.72 / 196.43 / 190.33 |
| monitor, allocation | | 2,400 | 1,800 | | 36 | 0 | 167 | 83 (control) |
| monitor, first run | 65a2137 | 12,548 | 2,822 | 66 | 36 | 1 | 57.46 / 56.15 / 58.43 | 217.11 / 281.61 / 272.26 |
| monitor, first pass | 15a39e0 | 3,936 | 1,695 | 66 | 36 | 0 | 113.38 / 117.67 / 118.30 | 245.58 / 211.82 / 229.67 |
| monitor, second pass | 3885b11 | 3,906 | 1,620 | 66 | 36 | 0 | 144.57 / 137.53 / 142.71 | 228.00 / 236.91 / 260.35 |

The readout is 3,198 LUT positions and 814 flip-flops over its row, and
uses exactly its 9 block RAMs. The monitor is 1,506 LUT positions over its
row, within it in flip-flops and block RAMs. The control clock meets its
target on every seed.

## 2 Method

Each run synthesizes the unit with `synth_ecp5 -nowidelut` and places and
routes three seeds side by side:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --placer static --seed N --pre-pack flow/ooc/readout_clocks.py ...
python3 flow/ooc/ooc_report.py build/ooc/readout clock=167 event_clock=167 -- 1 2 3
```

The pack log of the second-pass readout run, seed 1, reads:

```
Info:          RAMW LUTs:    202/20910     0%
Info: 	          TRELLIS_FF:    1814/  83640     2%
Info: 	        TRELLIS_COMB:    4698/  83640     5%
Info: Max frequency for clock 'event_clock': 202.72 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock       'clock': 131.65 MHz (FAIL at 167.00 MHz)
```

The area by module was taken from a separate synthesis with
`synth_ecp5 -nowidelut -noflatten` and `stat`, which is not packed, so
its LUT4 plus two per CCU2C is a little below the packed TRELLIS_COMB.

## 3 Causes and fixes

The first monitor netlist held 12,548 LUT positions and a multiplier,
because the scope's stream select and the histogram read used part-selects
with a variable index times 85, 36 and 18, which Yosys builds as a
multiplier and a wide shifter. Selecting with constant indices in a loop
brought the monitor to about 4,600 positions. The block RAMs that are read
and written in one cycle at possibly the same address carried Yosys's
read-write bypass logic, about 50 flip-flops per counter array.
The counters, scope buffer, key map and record list now carry
`no_rw_check`, and a count write that meets a register read of its own bin
waits one cycle, so no read is undefined on the counter arrays. The clear
counters are shared by all arrays of a kind, and the saturation and the
clear are folded into the count register and the increment's carry in.

The readout's first worst path ran from the key bitmap through the insert
decision into the bitmap write and the summary. Inserts now read their
bitmap word in one cycle and place the key in the next, with the word being
written forwarded, and the emission reads its word a cycle ahead. The event
buffer's block RAM address became a select of registers. Record ages are
taken when the history is read, and a hit scan holds on a full found
register whatever its record, so the history RAM outputs reach only
registers. The hit scans load their first and last positions straight
from the block notes.

### 3.1 Second pass

The readout's worst path ran from the 128-bit summary through the
two-level first-set search into `next_word`, about ten LUT levels. The
search now has two stages: per group of sixteen words, the any bit and
the lowest word are registered, then the lowest group and its word are
picked. The search therefore trails the summary by two cycles. Inserts
wait one more cycle before the emission starts, and a hit waits in
SECOND only when PICK has emptied its bitmap word, so a hit still takes
three cycles and a cluster four, with one extra cycle at most per word.
Sending every hit through SECOND instead made the sixteenth-event test
(`test_busy_at_high_water`) age an event past the accept age limit, so
that form was dropped.

The next paths ran from the block RAM outputs of the hit and cluster
histories through the frame compare into the enables of the found
registers. These registers now load on every record used, and the hit
scans compare the held frame in the following cycle. The bitmap and the
summary are written for a key already present too, with the value they
hold, so their enables skip the bit test, and the payload check is
registered in INDEX. On the event clock, the readiness is a register
that is low for a cycle after a finish, and the byte position's last-byte
test is registered.

In the monitor, the block RAM output (4.26 ns clock to output) went
through the link select or the first adder. Registering all 24 counter
outputs would cost 432 flip-flops. Instead, each array loads its count
register from the register read in the cycle after it. No sequence can
load that register then, because no sequence starts in the cycle of a
register read, so the value holds for the cycle in which the engine sum
and link select read it. The read operands (kind, link, half, value and
addresses) are held from the request to the answer, which removes the
piped copies (about 110 flip-flops), and the answer latency is
unchanged. A read while a clear of the array runs now returns 0, one of
the two outcomes that the interface allows.

Both holds are checked in `tb_monitor.v`: the read operands must not
change during the five read stages, and the count registers must equal
the block RAM read data one cycle later. A copy of the array whose count
register does not take the register read gave 5,832 errors in 5,832
reads. A copy without the idle wait's extra cycle passed all 11 readout
tests, so that cycle is kept by analysis only, and a copy in which hits
never wait in SECOND failed all 11.

| Unit | Before (seeds 1/2/3, MHz) | After (seeds 1/2/3, MHz) | LUT positions | Flip-flops |
|---|---|---|---|---|
| readout, core clock | 103.09 / 100.35 / 93.85 | 131.65 / 129.35 / 128.62 | 4,588 to 4,698 | 1,738 to 1,814 |
| readout, event clock | 145.14 / 134.39 / 137.32 | 202.72 / 196.43 / 190.33 | | |
| monitor, core clock | 113.38 / 117.67 / 118.30 | 144.57 / 137.53 / 142.71 | 3,936 to 3,906 | 1,695 to 1,620 |

### 3.2 Area by module

The module figures below are LUT4 plus two per CCU2C, and flip-flops,
from the unflattened synthesis of the second pass.

| Module | Count | LUT positions each | Flip-flops each | Total LUT positions | Specification's estimate |
|---|---|---|---|---|---|
| readout assembly (queue, notes, cluster scan, key bitmap, search, sequence) | 1 | 2,630 | 1,024 | 2,630 | 1,500 for the readout in all |
| hit history | 4 | 265 | 168 | 1,060 | |
| event buffer | 1 | 194 | 76 | 194 | |
| monitor arrays, cluster (256 bins) | 16 | 76 | 36 | 1,216 | 66 each |
| monitor arrays, hit time (2,048 bins) | 8 | 90 | 39 | 720 | 66 each |
| monitor top (scope, request queue, read path) | 1 | 1,425 | 708 | 1,425 | 600 |

The readout assembly module alone is above the readout's whole row, and
the four hit histories take 1,060 positions where the estimate gave their
write selects 150 and counted their scanners within 800 for all search
and assembly logic. The counter arrays are 10 and 24 positions
above the estimate of 66, and the monitor's top level more than twice
its estimate. These were not broken down further.

The remaining worst paths are these:

| Unit | Clock | Worst path (second pass) |
|---|---|---|
| readout | core | the hit scans' `wanted` into a neighbouring scan's `pending` enable and into `insert_key`, and `pick_word` into the summary, 1.8 to 2.5 ns logic and 5.3 to 5.9 ns routing |
| readout | event | met, `head_index` into `following` or `waiting` into the event buffer RAM address |
| monitor | core | count register through the increment into the block RAM write data, and the read address into an array's step enable, 1.7 to 2.4 ns logic and 4.5 to 5.4 ns routing |

Routing now takes about three quarters of every worst path. The histories
and the counter arrays are spread over the block RAM columns, and their
registers are pulled towards the shared select logic.

## 4 Open

Neither unit meets 167 MHz on its core clock, and the readout misses its
area row in LUT positions and flip-flops. The monitor misses its LUT row
and meets its flip-flop and block RAM rows. The one-cycle margin of the
insert idle wait before emission is not reached by any readout test. The
monitor's read operand check sees only reads that follow one another
after their answer, because the testbench never queues a second read.

The runs time each unit alone. The crossings into the `rgmii_tx` and
control domains were not bounded from routed delays, and hold was not
checked (nextpnr-ecp5 reports no hold analysis).
