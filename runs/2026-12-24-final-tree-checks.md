# Checks of Tree 23a28fb

## Cause

Eleven changes to the RTL, the model and the top-level bench were merged
on 2026-12-24 (the other run records of that date). Each was tested on
its own tree. This record holds the runs of the merged tree, so that the
README's figures name one tree.

## Runs

`.ci/run` ran on a clean clone of 23a28fb with an empty `HOME` and
`build/` linked to an empty folder. It passed in 21 min 50 s.

| Step | Result |
|---|---|
| `make test`, other suites | 687 passed, 1 strict expected failure (the engine's swapped row map), 8 min 4 s |
| `make test`, `tests/top` | 75 passed (57 design cases, 7 domain resets, 2 host cases, 9 bench self-checks), 11 min 45 s with both builds |
| `make mutation` | 5 of 5 planted faults caught |
| `make crossings` | 114 crossing groups in each image, 0 errors |
| fit gate | both images above the bar in LUT positions only, both listed misses |

`make fourstate` on the same tree passed 3 in 4 min 16 s.

Fit after packing (`flow/fit.sh`):

| Image | LUT positions | Share of device | Flip-flops | Block RAMs | Multipliers |
|---|---|---|---|---|---|
| Barrel | 83,861 | 100.3 % | 59,297 | 163 | 96 |
| Endcap | 88,053 | 105.3 % | 58,131 | 159 | 96 |
| Bar | 62,000 | | 62,000 | 200 | |

Against 1a9d6b6 (run record 2026-12-23-full-chip-area) the barrel grew
by 403 LUT positions, 146 flip-flops and 10 block RAMs and the endcap by
340, 146 and 10. The kept-hit tables of the map writers account for the
block RAMs and most of the LUT positions (run record
2026-12-24-map-kept-hits), and the loss notes of the cluster history for
most of the rest (run record 2026-12-24-readout-history-loss).

```
barrel   TRELLIS_COMB     83861 / bar   62000  listed miss
endcap   TRELLIS_COMB     88053 / bar   62000  listed miss
fit_gate: every resource within the bar or a listed miss (2 listed)
```

## Not run

Out-of-context timing of the merged units, placement and routing. The
barrel now also exceeds the device, so neither image can be placed.
