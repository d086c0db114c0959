# Digitizer Search Across a Core Reset

## 1 Cause and Fix

After a core reset, board time in `link_left` runs to the end of the
superframe in progress, and `board_time_link` then holds
`time_superframe` and `time_cycle` at cycle 23 of that superframe with
`time_valid` low. `digitizer_timing` went on forming `header_window`
from the held time, switched `period_event` to a free event at
`cycle_count` 48, and raised `time_restart` only when the time was
reloaded or came back. A search in `SEARCH_SCAN` therefore kept stepping
its delays once a header period without board time. When the held time
lies in a header window, which it does for a reset in the last
superframe of a header period with `PIN_OFFSET` less the core phase
between about 2 and 11, every one of those steps fell in the window and
the receivers' check stopped the simulation in all eight links:

```
FATAL tb_top.dut.digitizer[0].receiver.fabric.receiver: delay move in a header window at 11740000
```

The assertion is right and the design broke its rule. The window in
the gap is stale, so no real header decision was corrupted, but the
search was running without board time, which section 3.5 of the
specification does not allow. Its captures were meaningless, and it was
started again anyway when the time returned. `time_restart` is now held
while board time is not valid, so the receivers' existing restart puts
any search into `SEARCH_WAIT` in the first cycle without time, and
`period_event` comes only with valid time. That made the free event and
the separate `timed_event` register redundant, and both were removed. A
locked or lost link is not affected, because the restart acts only on
searching states. The model already drops a search at the first slot
without a frame count, so it was not changed. Section 3.5 now states
that a search stops when board time leaves the link domain and makes no
further delay step.

## 2 Runs

`core_reset_during_search` resets the core for 200 ns at 5,064 ns with
`PIN_OFFSET` 3, while the links search from header 2, and sends a sync
at 5,568 ns. The model starts the new search at header 10 and locks at
header 76 (48,652 ns at the pins). Every link has a hit a period before
that lock, which the model and the design both drop, and a hit in the
first frame that opens after it, which both take, so the design locks at
the same header.

The sweep used the case's stimulus with reset starts 32 *m* + 8 ns,
*m* = 141 to 159 in steps of 2, across header period 7, and at
`PIN_OFFSET` 8 four starts in its last superframe. The starts avoid the
20 to 36 ns before a word of known issue 32.

| Reset start (ns)             | `PIN_OFFSET` | Tree 981b6b0                          | Mended  |
|------------------------------|-------------:|---------------------------------------|---------|
| 4,520                        | 3            | FAIL, busy (below)                    | FAIL, busy |
| 4,584 to 4,968, seven starts | 3            | PASS                                  | PASS    |
| 5,032, 5,064 (the case), 5,096 | 3          | FAIL, assertion at 5,740 ns           | PASS    |
| 5,020, 5,052                 | 8            | FAIL, assertion at 5,740 ns           | PASS    |
| 4,988, 5,084                 | 8            | not run                               | PASS    |

On the mended tree `pytest -n 3 tests/unit/test_digitizer_link.py`
passed 23 tests, the comparison with the link logic of e209cc7 among
them, `pytest -n 3 tests/top` passed 65 cases with
`core_reset_word_boundary` as its one expected failure, and
`make fourstate` passed its 3 tests.

The one failure left in the sweep is not in the links. The first flush
ends at 4,512 ns in the model, `busy_out` falls about 40 ns later in the
design and rises at once at the core reset, so a reset 8, 12 or 28 ns
after the flush end keeps busy high where the model drops it. A reset 48
ns after it passed (README known issue 26).

## 3 Area

`digitizer_timing` alone through `synth_ecp5` went from 144 to 126
LUT4 and from 168 to 167 flip-flops, with 34 carry cells before and
after. The receivers did not change. Neither image was synthesized
again.

## 4 Not Checked

No reset was swept through the last two periods of a search
(`SEARCH_MOVE` and `SEARCH_FINAL`), on core phase 1, or with a clock loss
in place of the core reset, which takes board time away along the same
path.
