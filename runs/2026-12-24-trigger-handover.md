# Trigger Word Hand-Over at a Core Reset

## 1 Cause

A release strobe in core cycle *t* (52 ns before the word's first bit,
56 ns with the two-bit shift) passes the cluster queue's request, lookup
and word stages and reaches the trigger link with `word_valid` in cycle
*t* + 3. Every one of those stages was cleared by the core reset, and
the trigger link took the word only while its `reset` input was low and
set its data enable from `!synced` in the same cycle. A reset seen at
any edge up to the end of cycle *t* + 3, 20 ns before the first bit,
therefore kept the word from the pins. The specification's section 11
and the model hand the word over at the end of cycle *t* + 1, 36 ns
before the first bit (40 ns with the shift), and send it whole after
any later reset, so the two disagreed for a reset starting 20 to 36 ns
before a word (24 to 40 ns with the shift). The release counters
counted the word only with the reset low, so `FLUSH_FRAMES` or
`CANDIDATE_FRAMES` also missed the word that the pins missed.

The specification's hand-over point was kept. It costs no change of the
release time at the pins, because only the reset of the stages after it
has to go.

## 2 Fix

The lookup stage of the retimer is the hand-over and keeps its reset.
The word stage (`word_valid`, `word`) and the release counters no longer
look at the core reset, and the trigger link takes every `word_valid`.
The top level registers `!synced` once more before the link's `state`
bit 0, so a reset seen between the hand-over and the link's capture
does not clear the data enable of that word. The model and the
specification already gave this rule and are unchanged, apart from the
wording of the hand-over in section 11 and in the model's comment.

## 3 Runs

Verilator, barrel image, `CORRIENTES_TOP_JOBS=2`. The old RTL is that of
1301be3.

```
core_reset_word_boundary, 1301be3 RTL
  - frame clock word at 5076 ns carries 0, expected 200200000000000e frame[3:0]=2 count=0 flags=flush
core_reset_handover_edge_0, 1301be3 RTL
  - frame clock word at 1716 ns carries 0, expected 9002000000000005 frame[3:0]=9 count=0 flags=flush
  - counter FLUSH_FRAMES: expected 19, seen 18
core_reset_handover_edge_1, 1301be3 RTL
  - frame clock word at 1720 ns carries 0, expected 9002000000000005 frame[3:0]=9 count=0 flags=flush
  - counter FLUSH_FRAMES: expected 19, seen 18
```

| Case                         | Reset before the word     | 1301be3 RTL       | Fixed RTL |
|------------------------------|---------------------------|-------------------|-----------|
| `core_reset_word_boundary`   | 20 ns                     | word not sent     | PASS      |
| `core_reset_handover_edge_0` | 36 ns, then 35 ns         | second word not sent | PASS   |
| `core_reset_handover_edge_1` | 40 ns, then 39 ns (shift) | second word not sent | PASS   |
| `frame_clock_at_load_0`, `_1` | 16 ns                   | PASS              | PASS      |

In both new cases the pins carry the word 4 ns after the first reset and
not the one 36 (40) ns after it, and the word 35 (39) ns after the second
reset and not the next one. Icarus gives the same result for the three
reset cases.

```
pytest -q -n 3 --dist load tests/top
65 passed in 743.12s (0:12:23)
pytest -q --simulator icarus tests/top/test_top.py -k "core_reset_handover_edge or core_reset_word_boundary"
3 passed, 53 deselected in 72.95s (0:01:12)
pytest -q tests/model
239 passed in 269.98s (0:04:29)
make fourstate
3 passed in 236.58s (0:03:56)
```

The trigger link's unit bench now raises the core reset in the cycle
that offers a word and turns the state unsynchronized one cycle later,
as the top level does, and expects the word whole. On the old link it
failed with 32 `data bit` errors on each shift; the new link passes.

```
pytest -q tests/unit/test_trigger_link.py
8 passed in 2.29s
pytest -q tests/unit/test_cluster_queue.py tests/unit/test_readout_history.py
19 passed in 89.85s (0:01:29)
```

Yosys `synth_ecp5 -nowidelut` of the two units alone:

| Unit            | LUT4 before | LUT4 after | FF before | FF after |
|-----------------|------------:|-----------:|----------:|---------:|
| `cluster_queue` | 2,540       | 2,500      | 3,616     | 3,616    |
| `trigger_link`  | 97          | 96         | 98        | 98       |

The top level adds one flip-flop. No block RAM, carry cell or
distributed RAM changes. The images were not synthesized again.

## 4 Not Checked

The new cases reset the core during flush words with the digitizer
links held in reset, and only on `core_phase` 0. Normal and
missed-release words take the same stages, and the two-bit shift of
`core_phase` 1 is the same shift, but neither was simulated at the
hand-over edge.
