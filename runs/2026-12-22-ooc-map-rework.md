# Out-of-Context Run, Map Store Rework

## 1 Result

The map store was reworked to the map entry of the specification's
section 5.1 and the one-hit rule of section 3.6, with the tower offsets in
distributed RAM written from the configuration bus and no configuration
copies. Both images now fit the specification's row of 4,500 LUT
positions, 3,500 flip-flops and 74 block RAMs, and meet the out-of-context
target of 167 MHz on seeds 1 to 3.

| Image | Version | TRELLIS_COMB | TRELLIS_FF | DP16KD | DPR16X4 | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| both | allocation | 4,500 | 3,500 | 74 | | 167 |
| endcap | before (f460d70) | 5,347 | 13,514 | 72 | 80 | 176.24, 190.04, 179.28 |
| endcap | after | 4,469 | 3,369 | 72 | 144 | 188.32, 190.51, 188.57 |
| barrel | before (f460d70) | 5,329 | 13,516 | 72 | 80 | 183.89, 179.69, 183.12 |
| barrel | after | 4,211 | 3,350 | 72 | 112 | 179.50, 183.89, 190.11 |

The endcap is the larger image, because each of its link writers holds a
RAM of eight seed thresholds. The arithmetic by part is in the
specification's section 15.4.

## 2 Method

`make -f mk/map.mk ooc-map_store` and `ooc-map_store_endcap` run
`flow/ooc/map_store.sh`: yosys `synth_ecp5 -nowidelut` with the ECP5
primitive library read first, `scripts/open_carry_ends.py` as in the
full-chip flow, then nextpnr-ecp5 on the LFE5U-85F-8BG381 with
`--out-of-context --placer static --freq 167`, seeds 1 to 3 side by side.
The script fails unless there are exactly 72 DP16KD, all with their
output register, and no multiplier. It was seen to fail on a copy of the
RTL with `REGMODE_B` set to `NOREG`:

```
map_store: 72 DP16KD (0 with OUTREG) and 0 MULT18X18D, expected 72 (72) and 0
```

The before rows come from the previous script at f460d70, which has no
carry-end step and runs the seeds two at a time. From the endcap seed 1
log of the final run:

```
Info:         logic LUTs:   1989/83640     2%
Info:         carry LUTs:   1540/83640     1%
Info:           RAM LUTs:    576/10455     5%
Info:          RAMW LUTs:    288/20910     1%
Info: 	          TRELLIS_FF:    3369/  83640     4%
Info: 	        TRELLIS_COMB:    4469/  83640     5%
Info: Max frequency for clock 'clock': 188.32 MHz (PASS at 167.00 MHz)
```

The unit tests (`make -f mk/map.mk test-map_store`) passed on the RTL of
every run that went into the table: 31 passed and one strict expected
failure (section 5).

## 3 Cause and fix

Most of the 13,514 flip-flops were the two-stage copy of all 288 tower
offsets (3,456) and three fabric stages of band data (6,624). The offsets
now live in one small RAM per writer, 36 DPR16X4 in all. The band data
leave the block RAMs through their own output registers, which Yosys does
not infer, so `map_ram.v` places the DP16KD itself under `SYNTHESIS` and
keeps the behavioural form with the same two read stages for simulation.
The two fabric stages that the band timing still needs are on the 9-bit
read address.

The first build of the one-hit rule read the tower's entry and compared it
in the same stage as the write port choice and reached 124.89 MHz, with
6.17 ns of routing on a path from `fresh_3` through the RAM, the frame
compare and the hit decision to the write enable. Reading the entry in
stage 2 and registering its compare flags gave 142.05 MHz, and choosing
the read address a stage earlier gave 168.10 MHz. The slowest paths of the
final runs are the tracker read into its compare flag (5.32 ns, endcap
seed 1) and the released-frame check into `status_kept` (5.25 ns, seed 2).

The area went from 5,887 LUT positions (endcap, before the carry-end step)
to 4,469 in four steps. Status tables of 64 frames in four banks replaced
128 frames in eight. An 8:1 select of 13 bits in every endcap link writer
became a RAM of eight thresholds refreshed from the static bus one set per
cycle. The tracker keeps the last kept frame instead of the newest and is
swept by a 2-bit quarter compare. The clear slot of the ten status tables
is chosen once. A one-hot select of the refresh set and a central decode
of the offset writes were tried and gave no saving, so they were dropped.
The fourth row was built with the refresh writing each threshold into the
slot of the next set. The endcap entry-field test failed on it with 828
wrong seed-eligible bits, and the fix (the set registered with its value)
adds the three flip-flops of the fifth row.

| Step | Endcap TRELLIS_COMB | TRELLIS_FF | Fmax seed 1 (MHz) |
|---|---|---|---|
| first build, no carry-end step | 5,887 | 3,383 | 124.89 |
| entry compared in stage 2 | 5,751 | 3,481 | 142.05 |
| read address a stage earlier | 5,686 | 3,539 | 168.10 |
| 64-frame status, threshold RAMs, last kept frame | 4,697 | 3,366 | 182.28 |
| quarter sweep, no zero-energy term | 4,525 | 3,369 | 181.09 |
| one clear-slot select | 4,469 | 3,369 | 188.32 |

## 4 Not checked

Out of context the band entries leave the unit from the block RAM output
registers through the present compare with no fabric register, and nextpnr
does not time paths to the unit's ports. That route to the core, and the
fan-out of the read address and the band tag to RAMs spread over the
device, are only checked in the full-chip run, which was not made. The
DP16KD branch of `map_ram.v` is checked by synthesis and the OUTREG count
only, because the unit tests simulate the behavioural branch, and no
gate-level simulation was run.

## 5 Known limit

The tracker keeps one frame per tower, so a second hit of a frame that
follows a kept hit of a later frame of the same tower is kept and written
over the first. `test_one_hit_rule_out_of_frame_order` shows it as a
strict expected failure, and the random traffic of the other tests keeps
each tower's hits in frame order.
