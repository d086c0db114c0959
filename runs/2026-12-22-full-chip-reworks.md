# Full-Chip Synthesis, Fit and a Routing Trial After the Unit Reworks

## 1 Cause

The map store, core, engines, neighbor links, digitizer links and cluster
queue were reworked against their rows of the specification's section 15,
and the host port, readout, histograms and scope were built and wired in.
These runs measure the complete images with every configuration register
live, and test whether an image at about 80 % of the device routes.

## 2 Fit

`make -j2 synth` and `flow/fit.sh` (nextpnr-ecp5 0.11, `--pack-only`).
LUT positions are `TRELLIS_COMB` after packing.

| Image | Tree | LUT positions | Flip-flops | EBR | Multipliers |
|---|---|---|---|---|---|
| barrel | f460d70, before the reworks | 78,583 | 74,169 | 157 | 122 |
| endcap | f460d70, before the reworks | 82,362 | 71,859 | 121 | 122 |
| barrel | 84482ec, map store, core and engines reworked | 66,728 | 46,711 | 89 | 96 |
| endcap | 84482ec, map store, core and engines reworked | 68,778 | 45,294 | 85 | 96 |
| barrel | cb64b83, with host port, readout, histograms and scope | 82,952 | 60,249 | 159 | 96 |
| endcap | cb64b83, with host port, readout, histograms and scope | 86,009 | 58,576 | 155 | 96 |
| barrel | 28937bc, complete, neighbor links on the new protocol | 86,493 | 59,531 | 161 | 96 |
| endcap | 28937bc, complete, neighbor links on the new protocol | 89,136 | 57,852 | 157 | 96 |
| bar | | 62,000 | 62,000 | 200 | |

At 84482ec the neighbor links were still the earlier ones with their
relay inputs tied off, and at cb64b83 too, so both of those rows hold
less neighbor logic than the complete image. The flip-flop column now
meets the bar. The LUT column misses it by about 27,100 positions in the
endcap, and the complete images exceed even the device's 83,640 (106.6 %
in the endcap, 103.4 % in the barrel), so neither can be placed.

The hierarchical synthesis of the endcap at 02d4063
(`flow/synth_units.sh`, counts before packing, six positions per
DPR16X4) gives each unit against its row:

| Unit | LUT pos. | Row | FF | Row | EBR | Row |
|---|---|---|---|---|---|---|
| Digitizer link receivers (8) | 9,758 | 7,600 | 8,236 | 7,600 | 8 | 8 |
| Neighbor links (2) | 8,639 | 3,600 | 4,468 | 3,000 | 2 | 4 |
| Map builder and map store | 4,340 | 4,500 | 3,369 | 3,500 | 72 | 74 |
| Core, seed test and window path | 39,027 | 26,500 | 21,949 | 24,000 | 0 | 36 |
| Timing and shape engines (8) | 11,686 | 7,200 | 7,704 | 8,800 | 8 | 8 |
| Cluster queue, retimer, trigger link | 4,061 | 3,000 | 4,260 | 3,000 | 23 | 16 |
| Time histograms and scope | 3,733 | 2,400 | 1,620 | 1,800 | 36 | 36 |
| Register bus, Ethernet, readout, commands | 9,978 | 5,000 | 4,982 | 4,500 | 12 | 12 |
| Timeline, clocks and top level | 1,831 | 1,200 | 3,973 | 2,000 | 0 | 0 |
| Total with the reserve | 93,053 | 61,800 | 60,561 | 59,000 | 161 | 194 |

Only the map store meets its row. The core alone is 12,500 positions
over, more than the whole excess of the bar would allow any other unit.

## 3 Routing trial

The netlists of 84482ec (66,728 and 68,778 LUT positions, 80 and 82 % of
the device) were placed and routed with the options of `flow/pnr.sh`
(static placer, router2 with its alternative weights, `--timing-allow-fail`)
by running nextpnr-ecp5 directly, because `flow/pnr.sh` stops at the fit
check. This is a trial of routability at that fill, not a run of the
committed flow. Seeds 1 and 2 of both images started together with four
threads each; barrel seed 1 and endcap seed 2 were stopped after about 30
router iterations to free the machine, and the other two ran into the
two-hour limit.

```
endcap seed 1: iter=104 wires=1358049 overused=5764 overuse=5776
barrel seed 2: iter=95 wires=1372900 overused=6844 overuse=6869
Max frequency for clock '$glbnet$core_clk': 70.19 MHz (FAIL at 125.00 MHz)   (endcap, after placement)
Max frequency for clock '$glbnet$core_clk': 62.47 MHz (FAIL at 125.00 MHz)   (barrel, after placement)
```

Neither run had routed when this record was written, after 104 router iterations (endcap seed 1, 5,764 overused wires) and 95 (barrel seed 2, 6,844) in about 80 minutes of routing, with the two-hour limit minutes away. The overuse fell from about 54,000 in the first iteration
to 5,764, against the 35,000 to 52,000 at which router2 levelled out at
87 to 92 % fill (run record 2026-12-22-full-pnr-barrel), and was still
falling by about 40 wires an iteration. After placement nextpnr estimated
the core clock at 70.19 MHz (endcap) and 62.47 MHz (barrel) against 125,
and the link clocks at 91.65 to 109.05 MHz against 150. The placement
picture (`2026-12-22-full-chip-reworks.png`, endcap seed 1) shows the
core, in red, spread over most of the device.

## 4 Not run

No place and route of the complete images, which exceed the bar and the
device. No routed clock, crossing or hold figure. The complete images'
crossings were checked on the synthesized netlists (`make crossings`).
