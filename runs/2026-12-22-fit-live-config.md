# Fit of Both Images with Live Configuration

## 1 Cause

Since the configuration moved into one block RAM with a loader into the
core domain (commit 382b8df), synthesis can no longer fold the
configuration registers to their defaults. These are the first full-chip
figures with every configuration value live. The host port, readout,
histograms and scope were not yet part of the synthesized top level.

## 2 Run

`make -j2 synth` and `make fit` on the tree of fe7e2db, whose RTL is that
of 382b8df. Synthesis took 30 minutes for both images side by side.
`flow/synth.sh` now proves every carry chain that
`scripts/open_carry_ends.py` changes:

```
prove_carry_ends: 1994 chains changed in 155 shapes, 0 unchanged
prove_carry_ends: 155 shapes proved on the project and the Yosys CCU2C models
```

The table gives the packed figures from nextpnr-ecp5 0.11 (`--pack-only`)
beside the folded figures of run record 2026-12-22-full-pnr-barrel and
the resource bar.

| Image | Configuration | LUT positions | Flip-flops | RAM LUT pairs | EBR | Multipliers |
|---|---|---|---|---|---|---|
| barrel | folded (e4dbee9) | 72,877 | 66,798 | | 156 | 120 |
| barrel | live (fe7e2db) | 78,583 | 74,169 | 1,808 | 157 | 122 |
| endcap | folded (e4dbee9) | 76,671 | 64,212 | | 120 | 120 |
| endcap | live (fe7e2db) | 82,362 | 71,859 | 1,584 | 121 | 122 |
| bar | | 62,000 | 62,000 | | 200 | |

## 3 Result

Both images exceed the bar by about 16,600 and 20,400 LUT positions and
by 12,200 and 9,900 flip-flops. The endcap fills 98.5 % of the device's
LUT positions. The check of commit 59c22e3 rejects it:

```
does not fit: TRELLIS_FF above the bar (71859 > 62000), TRELLIS_COMB above the bar (82362 > 62000)
```

The check in force at 382b8df printed "fits" on the same pack log, so
this is also the over-full image on which the new check is seen to fail.
No placement was run, because an image this full cannot route (run record
2026-12-22-full-pnr-barrel). The reworked core, engines, map store and
neighbor links of the resources section are what must bring the images
below the bar. Of those, only the engine rework exists at the end of this
run, on a branch of its own, and out of context it packs to 1,643 LUT
positions and 1,183 flip-flops per engine against 900 and 1,100.
