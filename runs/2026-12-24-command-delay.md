# Command Receiver Delay on a Failing Word

## Cause

The command receiver moved its DELAYF by 64 taps (1.6 ns in the
simulation model) on every word that failed its CRC, toggling between
tap 0 and tap 64, disarmed, and waited for 64 idle bits after the move.
The move takes about 133 core cycles, so a word that arrived within
about 1.45 us of the failed word's start bit was lost. A word taken at
tap 64 was sampled one edge later whenever its bits changed less than
1.6 ns before the sampling edge, so it was framed one ref cycle late,
and a matching sync then loaded the count and started a flush. Apart
from these moves the delay stayed at tap 0, so the receiver made no
alignment to the eye.

## Fix

The DELAYF of the command lane is held at tap 0 and the receiver never
moves it. A word that fails its CRC is counted and ignored like a word
of unknown type, and the receiver stays armed. The delay stepper, its
two parameters and the unused `aligned` output were removed. The
specification's rule of an eye alignment like a digitizer lane was
replaced by a stated window at the pins (section 8.1, section 14, item
11), because the lane idles at 0 with no training pattern and a delay
move across the sampling edge shifts board time by a ref cycle.

## Runs

Each run below used the working tree with the tests of the fix. The
"before" rows ran on a copy of 8f69fcb with the new bench and tests, the
top-level bench sharing the Verilator build of that RTL.

| Test | Before | After |
|---|---|---|
| `test_failed_words_leave_sampling`, 6 runs | 6 failed | 6 passed |
| other `test_command_rx.py` tests (8) | 8 passed | 8 passed |
| top level `command_errors` | fail, 8 problems | pass |

```
before:
trigger words: 1109 expected, 609 matched, 500 wrong or missing
busy: 1 changes expected, 5 seen
- counter FLUSH_COUNT: expected 1, seen 5
- counter SYNC_MATCH: expected 6, seen 0
- counter ACCEPT_COUNT: expected 9, seen 6
after:
trigger words: 1109 expected, 1109 matched, 0 wrong or missing
counters: 16 compared, 0 wrong
```

In the unit run at 0.85 ns with core phase 0, three events came out
against six expected, and one of them, the sync 400 ref cycles after the
seventh failed word, had `sync_phase` 1 instead of 0, one ref cycle late.

Row M1 of the planted faults (`settling <= 1'b1;`) left the table,
because its line is deleted. `make mutation` then caught the five
remaining rows, M2 by the command receiver's unit tests.

```
5 of 5 faults caught in 72 s
```

`make test` was not run. The suites that the change touches were run:
`tests/unit/test_command_rx.py` (14 passed), every case of `tests/top`
(54 passed), `tests/test_mutation_tool.py` and `tests/test_checks.py`,
`make lint-top`, `make check-docs` and `make check-flow`, all passing.
`make fourstate` passed its 3 tests in 273 s.

A synthesis of the receiver alone (`synth_ecp5 -nowidelut`, no place
and route) gives the figures below.

| Receiver | LUT4 | CCU2C | Flip-flops |
|---|---|---|---|
| with the delay stepper | 152 | 22 | 169 |
| fixed delay | 103 | 22 | 145 |

## Not checked

The phase of the core clock edge against `ref_clk` at the pins on the
device is not timed, because nextpnr-ecp5 does not time I/O cells. The
out-of-context place and route of the receiver was not repeated.
