# Full-Size Place and Route, Barrel, Static Placer

## 1 Cause

The barrel image placed with HeAP but did not route: router2 left about
110,000 overused wires after five iterations, rising again (run record
2026-12-21-full-pnr-barrel). HeAP's final wirelength was 929,900, and the
heatmap showed congestion over the whole device rather than at a few
nets. The device is 88.6 % full of LUT positions, so the wire that the
placement leaves decides whether router2 can resolve the overuse.

## 2 Runs

The row "before" is seed 1 of run record 2026-12-21-full-pnr-barrel
(netlist of d14fe4e). Rows B1 to WN1 used the netlist that `flow/synth.sh
barrel` made from a clean export of 7cada0d (the RTL, the synthesis
script and the carry fix-up are unchanged up to 4b24973), with the
static placer on four threads. The last four rows are `make pnr-full
IMAGES="barrel endcap" SEEDS="1 2" PNR_ALLOW_FAIL=1 PNR_TIME_LIMIT=7800`
from a clean export of 66980c6, on netlists synthesized from a clean
export of 05460a2, whose synthesis inputs are the same, with the carry
chain ends moved into the chains. Every run used nextpnr-ecp5 0.11 with
the committed LPF and `--timing-allow-fail`. The table gives the
wirelength after annealing, the core clock that nextpnr estimates after
placement, and router2's overused wires at the first iteration, at the
lowest point and at the last iteration run, with the iteration in
parentheses. Runs were stopped where the overuse had turned upward or
stopped falling.

| Run | Placer and router | Seed | Wirelength | Core clock (MHz) | Overused wires: first / lowest / last |
|---|---|---|---|---|---|
| before | HeAP, router2 | 1 | 929,900 | 52.47 | 134,470 / 109,056 (3) / 113,137 (4) |
| B1 | static, router2 | 1 | 638,257 | 71.59 | 112,739 / 45,705 (6) / 85,940 (14) |
| B2 | static, router2 | 2 | 645,466 | 71.11 | 114,109 / 52,670 (5) / 65,815 (9) |
| B3 | static, router2 | 3 | 701,882 | 63.38 | 116,800 / 59,139 (5) / 76,970 (9) |
| B4 | static, router2 | 4 | 666,166 | 59.62 | 112,885 / 49,461 (5) / 67,015 (10) |
| N1 | static without timing, router2 | 1 | 662,210 | 42.37 | 114,888 / 50,346 (5) / 61,172 (8) |
| W1 | static, router2 alternative weights | 1 | 638,257 | 71.59 | 71,279 / 36,570 (34) / 37,196 (52) |
| WN1 | static without timing, router2 alternative weights | 1 | 662,210 | 42.37 | 70,058 / 38,954 (26) / 39,506 (30) |
| C1 | flow of 66980c6 (static, alternative weights) | 1 | 736,316 | 67.88 | 76,135 / 57,279 (17) / 58,304 (21) |
| C2 | flow of 66980c6 | 2 | 688,602 | 67.40 | 74,138 / 51,558 (18) / 52,211 (21) |
| endcap E1 | flow of 66980c6 | 1 | 659,629 | 75.79 | 73,878 / 35,302 (30) / 36,020 (36) |
| endcap E2 | flow of 66980c6 | 2 | 678,740 | 66.43 | 73,285 / 36,253 (31) / 36,638 (33) |

"Static without timing" is `--no-tmdriv`, which turns off the timing
weights of both placement and routing. Seed 2 without timing (N2) and
seed 4 with the alternative weights (W4) went the same way as N1 and W1
(lowest 58,892 and 41,898), and HeAP with `--parallel-refine` had a
wirelength of 963,865 after 15 annealing iterations and was stopped.

The static placer legalised the image in about 10 minutes and left about
a third less wire than HeAP, and router2 came down to about 46,000
overused wires instead of 109,000. With its default weights router2
doubles the present congestion cost in every iteration, and on every
seed the overuse fell for five or six iterations and then rose steadily
while the routes grew longer. Without timing weights the same happened.
The alternative weights keep the present cost fixed and let the history
cost do the work. The overuse then fell in almost every iteration, by
about 1 % per iteration after the tenth, and levelled out at about
37,000 after the thirtieth:

```
Info:     iter=15 wires=1698364 overused=40218 overuse=41062 archfail=NA
Info:     iter=34 wires=1736167 overused=36570 overuse=37296 archfail=NA
Info:     iter=52 wires=1754431 overused=37196 overuse=37929 archfail=NA
```

The committed flow on the netlists with the carry chain ends moved into
the chains did not route either. Its barrel placements left more wire
than B1 (736,316 and 688,602 against 638,257), and router2 levelled out
higher, at about 57,000 and 52,000, so the 1,268 LUT positions saved are
smaller than the spread between seeds. The endcap, at 91.7 % of the LUT
positions, levelled out at about 35,000. These four runs went side by
side at 1.5 to 2.6 minutes per iteration and were stopped after 21 to 36
iterations, about 55 minutes into routing:

```
Info:     iter=1 wires=1543810 overused=74138 overuse=80193 archfail=NA
Info:     iter=18 wires=1613493 overused=51558 overuse=52748 archfail=NA
Info:     iter=21 wires=1616426 overused=52211 overuse=53376 archfail=NA
```

## 3 Congestion

The heatmap of B1's fifth iteration (`--router2-heatmap`) spreads the
overuse over most of the device, with no region or net standing out.
Vertical span-2 wires carried the most overuse (12,300), then the tiles'
local wires (9,878), the horizontal span-6 and span-2 wires (6,653 and
6,603) and the span-1 wires. The most congested nets were the map
store's wide control and read address nets, the window stores' write
address and column select and the link resets, with about 100 overused
wires each, so copies of single nets cannot remove an overuse of 40,000.

The half-perimeter wirelength by unit on the B1 placement is given
below.

| Unit | Wirelength | Share | Nets | Mean per net |
|---|---|---|---|---|
| Core (seed array, window stores, descriptors) | 275,488 | 43.2 % | 73,954 | 3.7 |
| Engines | 115,119 | 18.0 % | 37,365 | 3.1 |
| Map builder and store | 86,866 | 13.6 % | 16,466 | 5.3 |
| Digitizer links | 85,061 | 13.3 % | 13,547 | 6.3 |
| Neighbor links | 42,257 | 6.6 % | 13,437 | 3.1 |
| Cluster queue | 21,135 | 3.3 % | 5,964 | 3.5 |

The packed cells of the core's window stores alone take 19,081
TRELLIS_COMB, 8,064 of them in their 1,344 DPR16X4. The carry chains
took 27,525 TRELLIS_COMB of the image's 74,145, of which 2,404 were the
feed cells that nextpnr adds at 1,202 chain ends. Moving the constant
carry-ins and the read carry-outs into the chains (e4dbee9) removed 634
of those ends and brought the image to 72,877 (87.1 %).

## 4 Fit

The packed figures of the netlists of the last four rows, from
`flow/fit.sh`, are below.

| Resource | Barrel | Endcap | Device |
|---|---|---|---|
| TRELLIS_COMB (LUT positions) | 72,877 (87.1 %) | 76,671 (91.7 %) | 83,640 |
| TRELLIS_FF | 66,798 (79.9 %) | 64,212 (76.8 %) | 83,640 |
| TRELLIS_RAMW (DPR16X4) | 1,808 | 1,584 | 10,455 |
| DP16KD | 156 | 120 | 208 |
| MULT18X18D | 120 | 120 | 156 |

## 5 Clocks and Crossings

No run routed, so the figures below are nextpnr's estimates after
placement for C1, the barrel run of the committed flow. nextpnr prints
path details only after routing, so the paths behind them were not seen.

| Clock | Target (MHz) | C1 | C2 | Before (HeAP, seed 1) |
|---|---|---|---|---|
| core_clk | 125.00 | 67.88 | 67.40 | 52.47 |
| link_left_clk | 150.01 | 74.74 | 86.72 | 77.24 |
| link_right_clk | 150.01 | 87.10 | 146.35 | 118.68 |
| control_clk | 62.50 | 307.98 | 832.64 | 1,303.78 |
| monitor_clk | 38.75 | 105.55 | 96.12 | 96.69 |

The cross-clock maximum delays of C1 after placement are below.

| Source | Destination | Delay (ns) | Destination period (ns) |
|---|---|---|---|
| core_clk | link_left_clk | 9.28 | 6.67 |
| core_clk | link_right_clk | 4.87 | 6.67 |
| core_clk | monitor_clk | 0.89 | 25.81 |
| core_clk | asynchronous outputs | 4.17 | |
| link_left_clk | core_clk | 2.44 | 8.00 |
| link_right_clk | core_clk | 1.01 | 8.00 |
| monitor_clk | core_clk | 5.20 | 8.00 |
| monitor_clk | link_left_clk | 8.06 | 6.67 |
| monitor_clk | link_right_clk | 12.03 | 6.67 |
| monitor_clk | control_clk | 5.70 | 16.00 |
| control_clk | core_clk | 0.89 | 8.00 |
| monitor_clk | asynchronous outputs | 9.45 | |

The core to link_left delay exceeds one destination period on every
placement so far (7.86 ns on B1). It carries the digitizer FIFOs' Gray
read pointers, so their bound is not shown to hold. The monitor_clk rows
end at reset synchronizers.

## 6 Placement

The picture shows the placement of C1, each tile coloured by the unit
with most cells in it (grey for the units past the twelfth, among them
the eight digitizer links on the left). It was drawn from the placement
that `scripts/placement_dump.py` wrote before routing.

![Placement of C1](2026-12-22-full-pnr-barrel.png)

## 7 What Follows

`flow/pnr.sh` now uses the static placer and router2 with the
alternative weights, runs nextpnr under a time limit because router2
never stops on its own, and writes the placement before routing.

Five attempts have now missed routing the barrel image: HeAP, the
static placer, the static placer without timing weights, the
alternative router weights and the carry chain ends moved into the
chains. Their best figure is W1's 36,570 overused wires. What limits all
of them is the fill. At 87 % to 89 % of the LUT positions, a third of
them in carry chains, the wire that any placement leaves is more than
router2 can share out, and the image is 36 % above the requirements'
estimate of 53,500 LUTs (README known issue 1). Routing needs fewer LUT
positions rather than other tool settings, first in the core's window
stores (19,081 TRELLIS_COMB) and the engines (12,029).

## 8 Not Checked

Routing, routed clock and crossing figures, hold and the bitstream of
either image. The four runs of 05460a2 stopped before routing,
because the placement dump failed on nextpnr's Python binding (fixed in
66980c6); their placements equal C1, C2, E1 and E2.
