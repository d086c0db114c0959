# Frame Clock Word at a Load

## 1 Cause

After power-up the first sync cut the unsynchronized frame clock. The
trigger link reloaded its clock register with every word and otherwise
rotated it, so the clock ran on its own grid while no words came, and
the first new-count word restarted it wherever it fell. The timeline's
`word_left` counted only released words and was cleared by a core reset,
so it knew nothing of the clock word in progress and let the first word
go. A load while synchronized cut the clock as well, because the rotation
started a clock word four cycles after the last old-count word, inside
the gap before the first new one. After a clock loss the clock came back
when the core reset ended, which could fall inside a clock word, so the
first word after the relock could be cut at its start.

## 2 Fix

The timeline now starts every frame clock word with `clock_start`: with
each release strobe, and while unsynchronized every four cycles on the
grid of the last word. Its step counter, the held shift and `word_left`
have no reset, so the grid runs on through a core reset. `word_left`
counts every clock word, so a new-count word that would start inside the
clock word in progress at the switch is withheld, and the next one goes.
The top level delays `clock_start` and its shift by the cluster queue's
three cycles, and the trigger link loads 16'hFF00 on `clock_start` and
shifts zeros in otherwise, so the clock stays low in the gap at a load.
After a clock loss the link keeps the clock at zero until the first
`clock_start` after the core reset.

The model takes the clock's phase at power-up and after each clock loss
from the stimulus field `frame_clock_ns`, follows the grid of the last
word after a core reset, and starts the words of a load made while
unsynchronized at the first grid point at or after the switch. The
top-level comparison reads the phase from the run, runs the model again
with it, and checks that every rising edge of `trig_clk` starts a whole
16'hFF00 whose data is the model's word or zero.

## 3 Runs

Verilator, barrel image, `CORRIENTES_TOP_JOBS=2`. The first rows ran on
the RTL of 8f69fcb with the new comparison and model.

```
clean_cluster_barrel, 8f69fcb RTL
  frame clock while unsynchronized, measured: rising edges at 20 + 32 k ns
  - frame clock word cut: trig_clk from 468 ns reads 1111111111111111, not 16'hFF00
frame_clock_at_load_0, 8f69fcb RTL
  - frame clock word cut: trig_clk from 468 ns reads 1111111111110000, not 16'hFF00
  - counter FLUSH_FRAMES: expected 480, seen 482
```

| Case                                | 8f69fcb RTL                        | Fixed RTL |
|-------------------------------------|------------------------------------|-----------|
| `clean_cluster_barrel`              | clock word cut at 468 ns           | PASS      |
| `r8_sync_and_core_reset`            | clock word cut at 468 ns           | PASS      |
| `frame_clock_at_load_0`             | clock word cut at 468 ns, 2 words more than the model | PASS |
| `frame_clock_at_load_1`             | clock word cut at 472 ns, 2 words more than the model | PASS |
| `core_reset_word_boundary`          | word at 5,076 ns not sent          | the same (listed miss) |

```
pytest -q -n 3 --dist load tests/top
56 passed, 1 xfailed in 777.76s (0:12:57)
```

`r9_r10_clock_loss` measured a second phase after its clock loss,
52,744 + 32 k ns, 12 ns off the power-up grid, and matched the model with
it.

The trigger link's unit bench drives `clock_start` as the timeline
does, sends words spaced by one to three extra cycles, and ends its
clock loss at each of the four steps of a clock word. Three planted
faults must fail it: a clock that starts only with words, the old
rotation (a clock word between spaced words) and the old release of the
clock after a loss (`frame clock high time` at one of the four steps).

```
make fourstate
3 passed in 259.98s (0:04:19)
```

The busy edges of the same runs gave the delays of the specification's
section 8.5: busy fell 4,296.05 ns after the start bit of each load on
`core_phase` 0 and 4,300.05 ns on `core_phase` 1 (the 0.05 ns is the
divider model's delay), and 32.05 ns after the control domain's reset
ended in `reset_control`. The 24 ns of `readout_high` is read from the
RTL and was not simulated.

Yosys `synth_ecp5 -nowidelut` of the two units alone, the trigger link
without serializers:

| Unit             | LUT4 before | LUT4 after | FF before | FF after |
|------------------|------------:|-----------:|----------:|---------:|
| `frame_timeline` | 349         | 338        | 519       | 522      |
| `trigger_link`   | 102         | 97         | 115       | 98       |

The top level adds three flip-flops for the second delay line. No block
RAM or carry cell changes. The images were not synthesized again.

## 4 Not Checked

The clock phase that the bench produces on `core_phase` 0 and 1 lines
up with the switch of a sync on a frame boundary, so the new cases send
their first sync 8 ns late to put a word inside the clock word. A core
reset 20 to 36 ns before a word's first bit keeps that word from the pins
against the specification's section 11 (mended since, run record 2026-12-24-trigger-handover), seen
while building these cases and left as a listed miss. The top-level
check leaves out the microsecond after a clock-lost state, so the whole
first word after a relock is checked by the unit bench only. No case
resets the core before the first word of a new count is sent, where the
model keeps the earlier grid (README known issue "Frame clock phase at a load"). The new cases hold
`link_left` in reset: without it their core reset trips the digitizer
receiver's assertion "delay move in a header window" at 5,740 ns, whose
cause and mend are in run record 2026-12-24-search-core-reset.
