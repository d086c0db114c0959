# Checks of Tree 8573450

## Cause

The relay queue pass (run record 2026-12-24-relay-pass) changed the
neighbor links of both images. This record holds the checks of the
merged tree 8573450, so that the README's figures come from one tree,
and the check of tree 696bb7c, which adds the six randomized relay
cases and changes no RTL.

## Runs

`.ci/run` ran on a clean clone of 8573450 with an empty `HOME` and
`build/` linked to an empty folder. It passed in 24 min 30 s.

| Step | Result |
|---|---|
| `make test`, other suites | 687 passed, 1 strict expected failure (the engine's swapped row map), 9 min 5 s |
| `make test`, `tests/top` | 78 passed (60 design cases, 7 domain resets, 2 host cases, 9 bench self-checks), 15 min 45 s with both builds |
| `make mutation` | 5 of 5 planted faults caught |
| `make crossings` | 114 crossing groups in each image, 0 errors |
| fit gate | both images above the bar in LUT positions only, both listed misses |

`make fourstate` on the same tree passed 3 in 6 min 2 s, beside the CI
run.

Fit after packing (`flow/fit.sh`):

| Image | LUT positions | Share of device | Flip-flops | Block RAMs | Multipliers |
|---|---|---|---|---|---|
| Barrel | 84,835 | 101.4 % | 59,533 | 165 | 96 |
| Endcap | 89,310 | 106.8 % | 58,365 | 161 | 96 |
| Bar | 62,000 | | 62,000 | 200 | |

Against 23a28fb (run record 2026-12-24-final-tree-checks) the barrel grew
by 974 LUT positions, 236 flip-flops and 2 block RAMs and the endcap by
1,257, 234 and 2. Out of context the relay changes add 448 LUT positions and one block RAM
to a link (run record 2026-12-24-relay-pass), 896 positions and both
block RAMs for the two links of an image. The remaining 78 positions of
the barrel and 361 of the endcap were not traced to a unit.

```
barrel   TRELLIS_COMB     84835 / bar   62000  listed miss
endcap   TRELLIS_COMB     89310 / bar   62000  listed miss
fit_gate: every resource within the bar or a listed miss (2 listed)
```

`.ci/run` on a clean clone of 696bb7c, which adds the six `relay_random`
cases to the same RTL, passed in 24 min 30 s: 687 passed and 1 strict
expected failure in the other suites (8 min 36 s), 84 passed at the top
level (14 min 53 s with both builds), 5 of 5 planted faults, 114 crossing
groups with 0 errors, and the same fit as above.

The six `relay_random` cases (three seeds an image, `SEND_WINDOW` 13 to
28, edge hits in about 80 % of the slots of both edge links for 77 to 95
superframes) passed against the model on the RTL of 8573450, as did the
other six relay cases, and again in the CI run of 696bb7c. Their largest burst is 11 to 23 entries of one
class expiring at one composition, and their deepest queue 28 entries,
so the 51-entry worst case of specification section 15.3 is not reached
by them.

## Not run

Out-of-context runs of units other than the neighbor link, placement and
routing. Both images exceed the device, so neither can be placed.
