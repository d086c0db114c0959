# Planted Faults

`faults.tsv` lists faults that are planted, one at a time, in copies of
the design, the constraints and the flow scripts. `make mutation` runs
`scripts/mutation.py run`, which copies the tree without `build/` and
`.git`, writes one row's fault into the copy and runs the checks that CI
runs on that part of the tree. A row passes when at least one check
fails on its copy. The run fails when any active row is not caught, does
not build, does not apply, crashes or times out, and also when a check
does not pass on an unmodified copy first.

## 1 Table

The table is tab-separated, with one header line. Lines that begin with
`#` are written by the draw and record its seed and population. The
columns are listed below.

| Column | Content |
|---|---|
| `id` | row name, `M` and a number that is never reused |
| `draw` | number of the draw that added the row |
| `status` | `active`, or `equivalent` for a fault shown to change no behaviour |
| `file` | file that holds the line, relative to the repository |
| `operator` | fault operator, from the list in section 2 |
| `operand` | text that the operator changes, for example `==` or `4'd15` |
| `occurrence` | which match of the operand on the line, counted from 1 |
| `line` | the line's code, comments removed and whitespace collapsed |
| `context` | the previous code line, used only where `line` is not unique in its file |
| `note` | reason for an `equivalent` status, with its proof or simulation |

A line is found by its text, compared with all whitespace between
symbols removed. When the text is no longer in `file`, every other file
of the same kind under the same top folder is searched, and a single
match is used (the run prints it, so that `file` can be updated). A line
that is not found, or found more than once with no matching context,
stops the run before any check starts. The row must then be edited to
follow its line, with the same operator and operand.

## 2 Operators

The operators are fixed. Each one applies to the file kinds shown.

| Operator | Files | Change |
|---|---|---|
| `invert-condition` | Verilog | `if (c)` becomes `if (!(c))` |
| `swap-equality` | Verilog | `==` and `!=` are exchanged |
| `constant-plus-one` | Verilog | a literal outside a bit range is increased by one, modulo its width |
| `swap-relational` | Verilog | `<` and `<=`, or `>` and `>=`, are exchanged (never the non-blocking assignment) |
| `stuck-bit-zero` | Verilog | a constant bit select read in an expression becomes `1'b0` |
| `drop-term` | Verilog | one term of a top-level `&&` or `||` chain is removed |
| `swap-ternary` | Verilog | the two branches of `?:` are exchanged |
| `io-type` | LPF, pin table | `LVDS` becomes `LVCMOS25`, `LVCMOS25` becomes `LVCMOS33` |
| `move-pin` | LPF, pin table | a ball moves one row letter on (C18 to D18) |
| `device-option` | flow scripts | `--85k`, `--package CABGA381` or `--speed 8` is changed to `--45k`, `CABGA554` or `6` |
| `drop-option` | flow scripts, LPF | `--lpf`, `--package`, `--speed`, `--85k` or `DIFFRESISTOR` is removed |
| `allow-fail` | flow scripts | `--timing-allow-fail` is added to a `nextpnr-ecp5` command |

Verilog lines inside `` `ifdef SIMULATION `` or `` `ifndef SYNTHESIS ``
and `rtl/platform/pin_skeleton_top.v` are never drawn, because the
design does not contain them.

## 3 Checks

The checks are chosen by the file that holds the line, and run in the
order shown until one fails. Before them, a Verilog fault must compile
with Icarus Verilog as part of `corrientes_top`, and a shell fault must
pass `bash -n`. A fault that does not compile is reported as not
building.

| Files | Checks, in order |
|---|---|
| `rtl/command/` | `tests/unit/test_command_rx.py`, `make lint-top` |
| `rtl/link/` | `test_digitizer_link.py`, `make lint-top` |
| `rtl/timeline/` | `test_frame_timeline.py`, `make lint-top` |
| `rtl/trigger/trigger_link.v` | `test_trigger_link.py`, `make lint-top` |
| `rtl/trigger/` | `test_cluster_queue.py`, `make lint-top` |
| `rtl/map/` | `test_map_store.py`, `make lint-top` |
| `rtl/neighbor/` | `test_neighbor_link*.py`, `make lint-top` |
| `rtl/core/`, `rtl/engine/` | `test_core.py` or `test_engine.py`, `make lint-top` |
| `rtl/platform/` | `tests/platform`, `make lint-top` |
| other `rtl/` | `make lint-top`, the smoke cases of `tests/top/test_top.py` |
| `constraints/` | `scripts/check_pins.py`, `scripts/check_flow.py` |
| `flow/` | `scripts/check_flow.py` |

A check fails when it exits with its failure code (1 for pytest and the
scripts, 2 for make). Any other code, or a Python traceback, is a crash.
Note that a fault which makes a strict expected failure of
`tests/known_misses.py` pass also fails pytest, and so counts as caught.

## 4 Rules

Every row is committed before the runner is first used on it. A draw
only appends rows and never edits one. It uses the fixed seed 20261221
together with the draw number, and picks lines that have at least one
applicable operator, are unique in their file and are not yet in the
table. Each line gets one operator and one occurrence, both drawn.

A row leaves the table only when its fault does not build or its logic
is deleted, and the reason is then added to section 5. A row whose fault
is shown to be equivalent, by a proof or an exhaustive simulation, keeps
its place with status `equivalent` and the proof in `note`, and a new
row is drawn in its place. The run lists equivalent rows and does not
run them.

## 5 Draws and Removed Rows

The draws made so far are listed below.

| Draw | Population | Rows |
|---|---|---|
| 1 | `rtl/command`, `rtl/timeline` | M1 to M4 |
| 2 | `constraints` | M5 |
| 3 | `flow/skeleton.sh`, `flow/synth.sh` | M6 |

Draw 1 used the two units whose testbenches run in seconds and whose
lines were not being rewritten at the time. `rtl/common` and `rtl/host`
were left out, because no unit testbench covers them and the top-level
smoke cases alone take about 160 s on an unmodified copy. Draw 3 left
out `flow/pnr.sh` and `flow/fit.sh`, whose `nextpnr-ecp5` commands were
being moved between the two files.

Row M1 (`settling <= 1'b1;` in `rtl/command/command_rx.v`) was removed
because its logic is deleted: a word that fails its check no longer
disarms the command receiver or moves its delay. No row is marked
equivalent.
