# Planted Faults, First Run

## Run

The fault table `tests/mutation/faults.tsv` (rows M1 to M6, three draws
with seed 20261221) was committed in 75288f4 before any run on it. It was
then run once with `make mutation MUTATION_JOBS=3` in a clean export of
that commit. The checks first passed on an unmodified copy, and every
fault was caught.

| Row | File | Fault | Caught by | Time (s) |
|---|---|---|---|---|
| M1 | rtl/command/command_rx.v | constant plus one | command receiver testbench | 3.4 |
| M2 | rtl/command/command_rx.v | == and != swapped | command receiver testbench | 3.5 |
| M3 | rtl/timeline/frame_timeline.v | ?: branches swapped | timeline testbench | 3.6 |
| M4 | rtl/timeline/frame_timeline.v | condition inverted | timeline testbench | 3.6 |
| M5 | constraints/corrientes.lpf | LVDS to LVCMOS25 | `scripts/check_pins.py` | 0.1 |
| M6 | flow/skeleton.sh | `--timing-allow-fail` added | `scripts/check_flow.py` | 0.2 |

```
6 of 6 faults caught in 43 s
```

## Gaps found while the tool was tested

A trial table outside the repository, used only to test the runner,
held two faults in `rtl/link/lane_delay.v` (the `busy` output inverted,
and the condition `if (go || queued)` inverted). Neither the command
receiver testbench, the digitizer link testbench nor the lint caught
them. They are test gaps of the lane delay unit and are listed in the
README's known issues. The committed table does not hold them, because
that table was drawn afterwards from its own population.

## Not checked

No row has been shown to be an equivalent fault. The cores of the
digitizer links, the map store, the core, the engines and the neighbor
links were left out of the first draws because their lines were being
rewritten at the time.
