# Full-Chip Fit After the Second Area Pass

## 1 Cause

The engines, digitizer links, host port, readout, histograms, scope and
cluster queue were reworked against their rows of the specification's
section 15, and the map store and core took the ownership rule of
section 4.6. These runs measure both complete images with every
configuration register live, to see whether either comes within the
bar of 62,000 LUT positions or at least within the device.

## 2 Fit

`make -j2 synth` and `flow/fit.sh` (nextpnr-ecp5 0.11, `--pack-only`).
LUT positions are `TRELLIS_COMB` after packing.

| Image | Tree | LUT positions | Flip-flops | EBR | Multipliers |
|---|---|---|---|---|---|
| barrel | 28937bc, before this pass | 86,493 | 59,531 | 161 | 96 |
| endcap | 28937bc, before this pass | 89,136 | 57,852 | 157 | 96 |
| barrel | 6bfd493, area reworks without ownership | 84,358 | 59,451 | 153 | 96 |
| endcap | 6bfd493, area reworks without ownership | 87,454 | 57,772 | 149 | 96 |
| barrel | 1a9d6b6, with ownership and domain resets | 83,458 | 59,151 | 153 | 96 |
| endcap | 1a9d6b6, with ownership and domain resets | 87,713 | 57,985 | 149 | 96 |
| bar | | 62,000 | 62,000 | 200 | |

From the packing of 1a9d6b6:

    barrel  TRELLIS_COMB     83458 / bar   62000  listed miss
    barrel  TRELLIS_FF       59151 / bar   62000  fits
    endcap  TRELLIS_COMB     87713 / bar   62000  listed miss
    endcap  TRELLIS_FF       57985 / bar   62000  fits

The pass took 3,035 positions from the barrel and 1,423 from the
endcap. The barrel now fits the device at 99.8 % but not the bar, and
the endcap still exceeds the device at 104.9 %, so neither image was
placed. The flip-flop and block RAM columns meet the bar.

An earlier merge of the same branches packed to 89,933 and 92,715,
because a net of the map store with two drivers stopped `flow/synth.sh`
before it opened the carry chain ends, and `flow/fit.sh` packed the
unopened netlist. The driver check caught the fault as it should, the
map store was fixed, and those figures are not used.

## 3 Units

The hierarchical synthesis of the endcap at 1a9d6b6
(`flow/synth_units.sh`, counts before packing, six positions per
DPR16X4) gives each unit against its row:

| Unit | LUT pos. | Row | FF | Row | EBR | Row |
|---|---|---|---|---|---|---|
| Digitizer link receivers (8) | 8,419 | 7,600 | 6,892 | 7,600 | 8 | 8 |
| Neighbor links (2) | 8,812 | 3,600 | 4,498 | 3,000 | 2 | 4 |
| Map builder and map store | 4,726 | 4,500 | 3,566 | 3,500 | 72 | 74 |
| Core, seed test and window path | 39,103 | 26,500 | 22,031 | 24,000 | 0 | 36 |
| Timing and shape engines (8) | 10,713 | 7,200 | 8,112 | 8,800 | 8 | 8 |
| Cluster queue, retimer, trigger link | 3,939 | 3,000 | 3,668 | 3,000 | 23 | 16 |
| Time histograms and scope | 2,885 | 2,400 | 1,839 | 1,800 | 28 | 36 |
| Register bus, Ethernet, readout, commands | 9,680 | 5,000 | 5,320 | 4,500 | 12 | 12 |
| Timeline, clocks and top level | 1,831 | 1,200 | 3,973 | 2,000 | 0 | 0 |
| Total with the reserve | 90,108 | 61,800 | 59,899 | 59,000 | 153 | 194 |

Against the same table at 02d4063 (run record
2026-12-22-full-chip-reworks) the digitizer links gave 1,339 positions,
the engines 973, the histograms and scope 848, the host part and readout
298 and the queue 122. The map store grew by 386 and the core by 76 with
the ownership codes. Every unit is over its LUT row. The core alone is
12,603 over. The core, neighbor links and host part with readout
together take 57,595 of the 61,800 of the total, so no trade within the
total can reach the bar while those three stand.

## 4 Not run

No placement or routing was run, because the endcap exceeds the device
and the barrel fills 99.8 % of it, so this record has no placement
picture. The crossing check passed on both images (113 groups, 0
errors). The barrel map store was not synthesized out of context after
the ownership codes.
