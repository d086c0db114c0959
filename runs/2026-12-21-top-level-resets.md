# Top-Level Cases After Resets, Loads and Relay Counts

## 1 Result

Nineteen of the 27 top-level design cases now match the model, against
sixteen before. `first_lock_power_up`, `flush_word_at_switch` and
`domain_reset[core]` pass and have left `tests/known_misses.py`, and
`r2_edge_shower_right` keeps only its neighbor-lock cause. The final run
was `pytest -v tests/top/test_top.py` under Verilator in two halves of the
35 tests, with `CORRIENTES_TOP_JOBS=1`, against the working tree.

```
================== 14 passed, 4 xfailed in 478.68s (0:07:58) ===================
================== 13 passed, 4 xfailed in 484.67s (0:08:04) ===================
```

The 27 passes are the bench self-check (8) and 19 design cases, and the
8 expected failures are the strict entries of `tests/known_misses.py`. The
table below gives the state of each case that the changes touch, before
and after.

| Case                     | Before                                      | After                                       |
|--------------------------|---------------------------------------------|---------------------------------------------|
| `r2_edge_shower_right`   | neighbor lock, `RELAY_DISCARD` [262143, 0]  | neighbor lock, `RELAY_DISCARD` [196608, 0]  |
| `domain_reset[core]`     | fails (core reset)                          | passes                                      |
| `flush_word_at_switch`   | fails (word of the load cycle missing)      | passes                                      |
| `first_lock_power_up`    | fails (lock one header after the model)     | passes                                      |
| `hits_during_flush`      | 8 digitizer and 2 neighbor losses           | 1 neighbor loss                             |
| `r8_sync_and_core_reset` | losses, stopped `trig_clk`, neighbor shift  | neighbor loss, word cut by the reset, neighbor shift |

## 2 Causes and Fixes

**Relay count.** Both 16-bit discard counts of a relay were Gray-coded
separately and packed into one 32-bit word, which `gray_sync` then decoded
as a single 32-bit Gray code. An odd priority count inverted every bit of
the normal count, so three priority discards read as 65535 normal ones.
The top now decodes the two halves with two 16-bit synchronizers.

```
before  - counter RELAY_DISCARD: expected [196608, 0], seen [262143, 0]
after   (no RELAY_DISCARD line; the case fails on neighbor lock only)
```

**Core reset.** A lost digitizer link took any failing header as the
start of a full search, so the headers that a core reset leaves without
board time cost a 42 us search, against section 3.5 of the specification.
The receiver now checks the CRC of the received period as well, and a
header of its own link that fails only the period count or the board time
keeps the alignment. The trigger link reset its frame clock with the core,
so `trig_clk` stopped. The frame clock now runs on through a core reset,
stays at zero after a clock loss until the core leaves reset, and takes
the two-bit shift with each word, so that a phase change at a load moves
neither the word in progress nor its clock.

**Load cycle.** The release strobe was suppressed in the effect cycle,
because the release count still held the old count there. The count is
now formed from the loaded value in that cycle, with release offsets kept
for both core phases, so the word due 52 ns after the load leaves. A word
whose first bit would fall inside the word in progress is held back, as
section 8.4 says. The arithmetic of section 8.4 was inconsistent on core
phase 1: the effect cycle starts 4 ns after frame *F* + 5, and a word due
at *F* + 5 plus 52 ns uses the two-bit shift and is formed 56 ns earlier,
4 ns before the load, so no design can send it under the new count. The
specification and the model (`word_switch`) now put the switch at the
start of the effect cycle plus 52 ns, which is the load plus 52 ns on
phase 0 and plus 56 ns on phase 1, and the design follows it.

**Search start.** Section 3.5 started a search at the first header after
a link reset, before the board had a count, while section 8.3 forbade a
lock without one, and the receiver cannot search without board time,
because it looks for the whole header in its time window. The
specification now starts the first search at the first header 24 *P* with
640 *P* + 4 `PIN_OFFSET` + 200 ns >= 160 *q* ns, *q* being the superframe
that brought board time to the receivers. The receiver gates its first
search on exactly that, so the crossing jitter of the time no longer
decides the start, and the model does the same.

**Shifted sync.** After every load the core rederives the link-domain
time for eight to thirteen frames, and the link side dropped its time,
so a header in that gap failed as unsynchronized although the move (8 ns)
lies inside the 20 ns window that section 3.4 allows. Both link sides now
run their time on while the board stays synchronized and take the new
time at the first valid toggle. The digitizer links keep their lock, one
neighbor receiver still loses it in `hits_during_flush`.

## 3 Checks

The new or changed unit tests were seen to fail on the design before the
fix and pass after it.

| Test                                                        | Before the fix                         | After  |
|-------------------------------------------------------------|----------------------------------------|--------|
| `test_digitizer_link.py::test_core_reset_stops_board_time`  | lock after a full search               | passes |
| `test_digitizer_link.py::test_full_search_after_failing_headers` | search after a period-count failure | passes |
| `test_digitizer_link.py::test_shifted_load_keeps_lock`      | locks `[1, 0, 1]` without `FREE_RUN`   | passes |
| `test_frame_timeline.py` (six settings)                     | `word missing`, `word inside the word in progress` | passes |
| `test_trigger_link.py::test_trigger_link` (four)            | `frame clock stopped in the core reset`, `data bit` | passes |

The out-of-context build of `frame_timeline` (`flow/ooc/frame_timeline.sh`,
seeds 1 and 2) is compared with the committed source below.

| Source           | TRELLIS_COMB | TRELLIS_FF | Seed 1 (MHz) | Seed 2 (MHz) |
|------------------|-------------:|-----------:|-------------:|-------------:|
| committed        | 995          | 626        | 168.01       | 173.46       |
| first version    | 1,139        | 675        | 158.03       | 177.12       |
| final            | 1,078        | 682        | 179.53       | 175.04       |

The worst path of the committed source and of the first version was the
existing compare of the frame with `first_normal_frame` + 64 into the
enable of `first_normal_valid`, which missed the 167 MHz target on seed 1
once the release logic had grown. The final version keeps one flush end
for the current phase instead of two and holds the end of that window in
a register, and both seeds meet the target.

```
seed 1   clock  179.53 MHz (target 167)  met  lagged_after_TRELLIS_FF_Q_20.Q -> first_normal_frame_TRELLIS_FF_Q_6.CE
seed 2   clock  175.04 MHz (target 167)  met  lagged_after_TRELLIS_FF_Q_2.Q -> effect_wait_TRELLIS_FF_Q_3.LSR
```

## 4 Open and Unchecked

Seeds 3 and 4 of the out-of-context build were not run, and neither were
out-of-context builds of `digitizer_receiver`, `board_time_link` or
`trigger_link`. Full-chip synthesis was not run. `r8_sync_and_core_reset`,
`hits_during_flush`, the neighbor-lock cases and `r9_r10_clock_loss`
remain expected failures with the causes that `tests/known_misses.py`
names. In `r8_sync_and_core_reset` a word that has begun at the pins when
the core reset reaches the trigger link is cut after its first bits, while
the model sends no word that the reset would cut and counts the slot as
unsynchronized. With the time of the right side running on after a load,
the superframes of that case after the shifted sync leave 102 bits before
their send time instead of 105, and the transmit side in that gap is not
checked by any passing case. The search start after a `link_left` reset
that ends 70 to 78 ns after a superframe start depends on the crossing, and
the model takes 74 ns there.
