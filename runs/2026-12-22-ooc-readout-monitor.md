# Out-of-Context Run, Readout and Monitor

## 1 Result

The readout (`rtl/readout/`) and the monitor (`rtl/monitor/`, time
histograms and scope) were built at full function and timed alone with
`make ooc-readout` and `make ooc-monitor` (`flow/ooc/readout.sh`) on seeds
1 to 3. The core clock is timed at 167 MHz, the readout's event clock
(`rgmii_tx`, 125 MHz) at 167 MHz and the monitor's control clock (62.5 MHz)
at 83 MHz, each a third above its clock. Neither unit meets its core clock
target or its area row, so both stay open.

The table below gives the packed figures of the last run of each unit
against the rows of the specification's sections 15.8 and 15.9.

| Unit | Commit | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D | Core clock, seeds 1/2/3 (MHz) | Other clock (MHz) |
|---|---|---|---|---|---|---|---|---|
| readout, allocation | | 1,500 | 1,000 | | 9 | 0 | 167 | 167 (event) |
| readout, first run | 65a2137 | 4,449 | 1,948 | 98 | 9 | 0 | 80.38 / 80.13 / 83.63 | 115.66 / 119.32 / 123.30 |
| readout, last run | 236c362 | 4,588 | 1,738 | 101 | 9 | 0 | 103.09 / 100.35 / 93.85 | 145.14 / 134.39 / 137.32 |
| monitor, allocation | | 2,400 | 1,800 | | 36 | 0 | 167 | 83 (control) |
| monitor, first run | 65a2137 | 12,548 | 2,822 | 66 | 36 | 1 | 57.46 / 56.15 / 58.43 | 217.11 / 281.61 / 272.26 |
| monitor, last run | 15a39e0 | 3,936 | 1,695 | 66 | 36 | 0 | 113.38 / 117.67 / 118.30 | 245.58 / 211.82 / 229.67 |

The readout is 3,088 LUT positions and 738 flip-flops over its row, and
uses exactly its 9 block RAMs. The monitor is 1,536 LUT positions over its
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

The pack log of the last readout run reads:

```
Info:          RAMW LUTs:    202/20910     0%
Info:               DP16KD:       9/    208     4%
Info:           TRELLIS_FF:    1738/  83640     2%
Info:         TRELLIS_COMB:    4588/  83640     5%
ERROR: Max frequency for clock 'event_clock': 145.14 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock       'clock': 103.09 MHz (FAIL at 167.00 MHz)
```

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

The remaining worst paths are these:

| Unit | Clock | Worst path (last run) |
|---|---|---|
| readout | core | `summary` through the two-level first-set search into `next_word`, 2.73 ns logic and 6.97 ns routing |
| readout | event | the synchronized commit count or `head_index` through `event_ready` and the address select into the event buffer RAM |
| monitor | core | counter RAM output (about 4 ns after the clock) through the engine select and first adder, or the link select, into the read path registers |

The monitor's paths end in the register read path, which is used once per
read. Registering every counter output would cost 432 flip-flops, which
the monitor's row of 1,800 does not hold, and Yosys does not place the
register in the block RAM's own output register. A multicycle constraint
would need a proof or an assertion, which was not written.

## 4 Open

Neither unit meets 167 MHz on its core clock. The area rows were not met by
the readout (LUT positions and flip-flops) or by the monitor (LUT
positions). The readout's largest parts are the key bitmap and its 128-bit
summary with the first-set search, the hit histories' write selects and
held records, the 20-bit frame
arithmetic of the start conditions, and the 72-bit block notes of the hit
histories. The monitor's 24 counter arrays take over 100 LUT positions
each, against the specification's estimate of 66.

The runs time each unit alone. The crossings into the `rgmii_tx` and
control domains were not bounded from routed delays, and hold was not
checked (nextpnr-ecp5 reports no hold analysis).
