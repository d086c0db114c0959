# Full-Chip Synthesis and Fit After the Area Pass

## 1 Run

Both images were synthesized from a clean export of commit f037a63 with
`flow/synth.sh` (slang frontend, `synth_ecp5 -nowidelut`), packed with
`flow/fit.sh` (nextpnr-ecp5 0.11, `--pack-only`) and checked with
`scripts/crossings.py`. The barrel image was also synthesized with the
hierarchy kept (`flow/synth_units.sh`) for the per-unit figures of
section 3. Neither image fits the device after the area pass, so neither
was placed.

| Resource after packing | Barrel before | Barrel now | Endcap before | Endcap now | Device |
|---|---|---|---|---|---|
| TRELLIS_COMB | 110,326 | 94,431 (112.9 %) | 111,660 | 94,667 (113.2 %) | 83,640 |
| TRELLIS_FF | 76,651 | 78,452 (93.8 %) | 76,290 | 77,951 (93.2 %) | 83,640 |
| TRELLIS_RAMW | 1,219 | 1,200 | 1,251 | 1,232 | 10,455 |
| DP16KD | 92 | 92 | 88 | 88 | 208 |
| MULT18X18D | 96 | 96 | 96 | 96 | 156 |

"Before" is run record 2026-12-21-full-synth-fit (commit a56047d). Lines
of the barrel pack log:

```
Info:     Total LUT4s:     87173/83640   104%
Info:         logic LUTs:  59271/83640    70%
Info:         carry LUTs:  20702/83640    24%
Info:           RAM LUTs:   4800/10455    45%
Info: 	        TRELLIS_COMB:   94431/  83640   112%
```

The same flow at commit 95b7615, after the reset and sync fixes of run
record 2026-12-21-top-level-resets, gave 95,034 TRELLIS_COMB (113.6 %)
and 78,485 flip-flops for the barrel image and 94,990 (113.6 %) and
77,984 for the endcap.

The crossing check found 41 groups in each image at f037a63, every one listed in
`constraints/crossings.tsv`, after the trigger link's data enable was
given a synchronizer (it sampled the clock-loss flag directly) and two
rows of a counter that synthesis removes were dropped. At 95b7615 it found
46, after the board-time counters that now run on through a load were
listed as handshake data.

## 2 What Was Cut

Each unit was reworked on its own out of context, without change of
behaviour at its ports, each against an old-against-new bench (run
records of the units). Packed TRELLIS_COMB per instance:

| Unit | Before | After | Estimate | Run record |
|---|---|---|---|---|
| Core, barrel | 67,766 | 58,528 | 24,000 | 2026-12-21-ooc-core-area |
| Core, endcap | 69,199 | 58,062 | 24,000 | 2026-12-21-ooc-core-area |
| Engine (8) | 2,744 | 2,427 | 800 | 2026-12-21-ooc-engine-area |
| Digitizer link (8) | 1,811 | 1,117 | 900 | 2026-12-21-ooc-digitizer-link-area |
| Neighbor link (2) | 4,716 | 4,848 | 1,400 | 2026-12-21-ooc-neighbor-area, 2026-12-21-neighbor-timing |
| Cluster queue | 6,012 | 4,218 | 2,600 with history and trigger link | 2026-12-21-ooc-queue-area |
| Map store | 5,489 | 5,469 | 4,000 | 2026-12-21-ooc-queue-area |

The neighbor link grew by the fixed halo release and the exact send bit;
an area rework of it saved 226 but lost its clock margin and was not kept.

## 3 Per Unit, With Live Configuration

The flat netlist of section 1 folds every configuration register to its
default, because the host port is not built and nothing writes the
register bank. The hierarchical synthesis keeps each unit's configuration
copies and the register bank's read multiplexer, as a working host port
will. Its counts (Yosys, before packing; LUT positions are LUT4 plus two
per CCU2C) are below.

| Unit | LUT positions | Estimate | Flip-flops | DPR16X4 | EBR | Multipliers |
|---|---|---|---|---|---|---|
| Digitizer link receivers (8) | 9,429 | 7,200 | 9,498 | 0 | 8 | 0 |
| Neighbor links (2) | 8,284 | 2,800 | 6,282 | 134 | 4 | 0 |
| Map builder and map store | 5,234 | 4,000 | 14,536 | 80 | 72 | 0 |
| Seed array and window capture | 53,872 | 24,000 | 40,996 | 0 | 0 | 0 |
| Timing and shape engines (8) | 12,442 | 6,400 | 21,368 | 976 | 8 | 96 |
| Cluster queue, retimer, trigger link | 3,574 | 2,600 | 4,358 | 76 | 23 | 0 |
| Time histograms and scope | not built | 2,200 | | | | |
| Register bus, Ethernet, readout, commands | 7,576 | 4,300 | 5,571 | 0 | 0 | 1 |
| Timeline, clocks and top level | 1,707 | | 2,875 | 0 | 0 | 0 |
| Total | 102,118 | 53,500 | 105,484 | 1,266 | 115 | 97 |

With live configuration the flip-flops alone (105,484) exceed the
device's 83,640. The map store holds 14,536 of them and the engines
21,368.

## 4 Cause

The core is the limit. Taking its parts out one at a time (run record
2026-12-21-ooc-core-area) gave 19,058 LUT positions for the capture data
path (16 ports, 9 slots of 21 bits chosen from four placements and three
frames), 15,128 for the capture decisions and 25,223 for the seed test,
whose 946 compares of 13-bit energies cost 17 positions each. The data
path and the energy compares alone come to about 39,000, so the core
cannot meet its 24,000 estimate, and the device cannot hold it beside a
shell of about 36,000 (94,431 less the core's 58,528 out of context).

nextpnr-ecp5 0.11 adds two CCU2C (four LUT positions) to every carry
chain after packing. Sixty-four 6-bit compares took 642 positions as
carry chains and 449 as gate logic, 64 13-bit compares 1,090 and 1,345.
The units now write short compares as gate logic, and mapping every
arithmetic cell of 8 bits or less to gates saved a further 615 positions
in the core (57,057 to 56,442), too little to change the result; it is
not in the flow.

The alternatives below were worked through and each falls short of the
20,000 or so that the core would have to lose.

| Change | Effect on the core |
|---|---|
| Eight capture ports, the second seed of an engine captured a cycle later | each port needs a 2:1 input choice over its region (about 1,000 LUT positions) or a hold register of 8,000 flip-flops, and the backlog grows by a seed per band |
| Frame choice in the engines instead of the core | the core saves about 7,000, the queues and engines gain about 9,000 |
| Late seeds captured four cycles later, so that every capture reads the same two frame taps | saves about 5,400, but a block can then hold two seeds in one capture cycle |
| Per-engine window RAM instead of the capture | no saving in distributed RAM; 104 to 192 block RAMs, more than the device leaves beside the planned histograms |

This is the third well-founded attempt at the size (the first synthesis,
the capture restructure of run record 2026-12-21-ooc-core, and this
unit-by-unit pass). The fit stays open with the figures above.

## 5 Not Checked

No placement or routing was possible, so no clock, hold or crossing
delay of the full image was measured and no placement picture exists.
The per-unit table counts cells before packing. The endcap was not
synthesized with the hierarchy kept.
