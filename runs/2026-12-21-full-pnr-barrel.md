# Full-Size Place and Route, Barrel

## 1 Run

The barrel image was placed on seeds 1 and 2 from a clean export of
commit 9da87f1 with `make pnr-full IMAGES=barrel SEEDS="1 2"
PNR_ALLOW_FAIL=1` (nextpnr-ecp5 0.11, HeAP at density 0.97 without a
limit on attempts per cell, router2, the committed LPF). The netlist is
the one `flow/synth.sh` made at d14fe4e, whose inputs hash equal to
9da87f1's, so the target took it as up to date. `PNR_ALLOW_FAIL` was
set because closure was not expected. Both seeds placed. Neither routed:
router2 ran four iterations on seed 1 and five on seed 2 in 40 minutes,
the overused wires fell from about 134,000 to 108,000 and rose again to
113,000 and 119,000, and both runs were stopped.
No routed design, bitstream, routed clock figure or hold figure exists.

```
Info: HeAP Placer Time: 631.65s
Info: SA placement time 856.07s
Info:     iter=1 wires=1560562 overused=134470 overuse=165129 archfail=NA
Info:     iter=3 wires=1683763 overused=109056 overuse=118669 archfail=NA
Info:     iter=4 wires=1717395 overused=113137 overuse=122638 archfail=NA
```

## 2 Utilization

The device utilization after packing is listed below (both seeds).

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT positions) | 74,186 | 83,640 | 88.7 % |
| TRELLIS_FF | 66,755 | 83,640 | 79.8 % |
| TRELLIS_RAMW (DPR16X4) | 1,808 | 10,455 | 17.3 % |
| DP16KD | 156 | 208 | 75.0 % |
| MULT18X18D | 120 | 156 | 76.9 % |
| EHXPLLL | 2 | 4 | |
| TRELLIS_IO | 43 | 365 | |

Per unit, the hierarchical synthesis of the same sources with live
configuration (`flow/synth_units.sh`, counts before packing, LUT
positions being LUT4 plus two per CCU2C) gives the table below against
the requirements' estimates. It holds more than the flat netlist, because
the flat netlist folds the configuration registers to their defaults.

| Unit | LUT positions | Estimate | FF | DPR16X4 | EBR | Multipliers |
|---|---|---|---|---|---|---|
| Digitizer link receivers (8) | 9,770 | 7,200 | 9,620 | 0 | 8 | 0 |
| Neighbor links (2) | 8,292 | 2,800 | 6,284 | 134 | 4 | 0 |
| Map builder and map store | 5,240 | 4,000 | 14,536 | 80 | 72 | 0 |
| Seed array and window capture | 32,347 | 24,000 | 24,916 | 1,344 | 64 | 0 |
| Timing and shape engines (8) | 12,874 | 6,400 | 24,720 | 208 | 8 | 120 |
| Cluster queue, retimer, trigger link | 3,580 | 2,600 | 4,360 | 76 | 23 | 0 |
| Time histograms and scope | not built | 2,200 | | | | |
| Register bus, Ethernet, readout, commands | 7,573 | 4,300 | 5,571 | 0 | 0 | 1 |
| Timeline, clocks and top level | 1,811 | | 2,934 | 0 | 0 | 0 |
| Total | 81,487 | 53,500 | 92,941 | 1,842 | 179 | 121 |

## 3 Clocks and Crossings

Routing did not finish, so the figures below are nextpnr's estimates
after placement, which it prints before routing. nextpnr prints path
details only after routing, so the paths behind them were not seen.

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|
| core_clk | 125.00 | 52.47 | 52.98 |
| link_left_clk | 150.01 | 77.24 | 65.86 |
| link_right_clk | 150.01 | 118.68 | 121.11 |
| control_clk | 62.50 | 1,303.78 | 232.50 |
| monitor_clk | 38.75 | 96.69 | 117.04 |

The cross-clock maximum delays of seed 1 after placement are below.

| Source | Destination | Delay (ns) | Destination period (ns) |
|---|---|---|---|
| core_clk | link_left_clk | 9.82 | 6.67 |
| core_clk | link_right_clk | 2.94 | 6.67 |
| core_clk | monitor_clk | 0.89 | 25.81 |
| core_clk | asynchronous outputs | 2.37 | |
| link_left_clk | core_clk | 2.07 | 8.00 |
| link_right_clk | core_clk | 1.01 | 8.00 |
| monitor_clk | core_clk | 5.02 | 8.00 |
| monitor_clk | link_left_clk | 6.01 | 6.67 |
| monitor_clk | link_right_clk | 9.67 | 6.67 |
| monitor_clk | control_clk | 5.26 | 16.00 |
| monitor_clk | asynchronous outputs | 6.84 | |

Two pairs exceed one destination period. From the core clock into
link_left_clk run the digitizer FIFO read pointers (Gray) and the board
time handshake, and from monitor_clk run reset synchronizers and the
lane gearing's reset (`constraints/crossings.tsv`). A Gray pointer needs
its bits within one destination period of each other, so the core to
link_left bound is not shown to hold.

## 4 Placement

The picture below shows the placement of seed 1, each tile coloured by
the unit with most cells in it (grey for the units past the twelfth,
among them the digitizer links and engine 4).

![Placement of seed 1](2026-12-21-full-pnr-barrel.png)

The core (red, 64,863 of the placed cells) covers most of the device,
with the map store's cells (green) and the engines scattered through it.
No floorplan constrains the units.

## 5 Cause and What Follows

Routing congestion at 88.7 % of the LUT positions, with the core spread
over the whole device, is why router2 made no progress. The static
placer's final legalisation had run for more than 45 minutes on both
seeds without ending, at 92.4 % before the block RAM change, and HeAP
with its defaults gave up on flip-flops with a control set of their own;
router1 had routed 44,000 of 357,000 arcs in eight minutes. The core
clock estimate of 52 MHz is far below 125 MHz. Out of context the core
reached 108.54 and 123.20 MHz (1886a08) and the engine 148.26 and 166.58
MHz, so most of the loss is the distance between units.

A third run of seed 1 with `--router2-heatmap` (same placement, stopped
after five iterations with 120,969 overused wires) named the most
congested nets of the second iteration. The worst were the window memories' write address and parity
bits, which fanned out from one stage 1 register to every one of the
core's 1,792 DPR16X4 and 64 block RAMs across the device, then the core
and link_left resets, the map store's clear and the window column
select of single engines.

```
cluster_core.stage_sequence[26],1026
cluster_core.stage_sequence[27],822
cluster_core.stage_sequence[29],761
cluster_core.write_parity_LUT4_C_Z,747
cluster_core.write_parity_LUT4_C_1_Z,704
cluster_core.stage_sequence[30],704
core_reset,346
map.clearing,304
```

Each engine now writes its memories from a copy of its own of the
sequence (7cada0d). The same flow on seed 1 of 7cada0d (88.6 % of the
LUT positions) estimated the core clock at 54.91 MHz after placement,
and router2's first iteration left 134,133 overused wires against
134,470 before, so the copies alone do not relieve the router; that run
was stopped after its first iteration. The next steps are a
floorplan (core box in the middle, engines on the DSP rows beside it,
links at their banks), which nextpnr-ecp5 takes as regions from a
pre-place script, copies of the other wide control nets, and fewer LUT
positions, because the device is too full for the router.

## 6 Not Checked

Routing, routed clock and crossing delays, hold, the bitstream, seeds 3
and 4, and the endcap image.
