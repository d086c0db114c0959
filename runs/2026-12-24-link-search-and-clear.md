# Search Restart, Counter Clear and Decoded States at the Link Crossings

## 1 Causes and Fixes

**Search restart after a failing lock header.** A digitizer link whose
lock header failed went to `SEARCH_WAIT`, which waits for the
`search_start` event of the shared header timing. That event comes once a
header period, about 45 link cycles after the expected header. With the
senders silent the lane search finds no header, the slot timeline is set
from empty positions, and the lock header is decided wherever the link
clock phase puts it. When the decision came after the event of the lock
header's own period, the new search began a period late, the links
locked at header *P* + 133 and the hits of the period after header
*P* + 132 were lost. A failing decision in `LINK_LOST` waited in the same
way. The receiver now starts the new search in the cycle of the event
when `SEARCH_FINAL` is still undecided then, since a header decided after
it cannot lie in its window, and starts it at once from `LINK_LOST` when
the event of the decided header's period has already passed
(`start_passed`, cleared where the period is sampled).

**Counter clear into `link_right`.** The neighbor links took
`COUNTER_CLEAR` as the core-domain pulse of `toggle_pulse`, one core cycle
(8 ns) formed as the XOR of two core flip-flops, and sampled it with
`link_clear_meta` on the 6.67 ns link clock of another PLL. At the worst
phase both link edges lie 0.67 ns from an edge of the pulse. Both
synchronizers of the neighbor link now take the control-domain level
`counter_clear_toggle` and detect its edges, as the `link_left` side does.
A simulation check in `neighbor_link` stops the run on a clear level that
lasts less than 1.5 cycles of either sampling clock.

**Decoded states and logic before synchronizers.** The `locked` outputs
of the digitizer and neighbor receivers were decodes of their state, read
by the status synchronizer and by the halo FIFO's `locked_meta`. Both are
registers now. `scripts/crossings.py` now fails a `sync` or `gray` first
stage whose data bit comes through logic from more than one register of
another clock. On the synthesized barrel image of 8f69fcb it found two such
groups, neither of them the receivers' `locked`, which Yosys had recoded
into single flip-flops:

```
crossings: status_to_control.data_meta (control_clk) samples logic of several registers of another clock in 1 bits, first busy_out, which can glitch
crossings: neighbor[*].link.link_clear_meta (link_right_clk) samples logic of several registers of another clock in 1 bits, first core_counter_clear, which can glitch
```

The `STATUS` busy bit sampled `busy_out`, the OR of the core's busy
register and the oscillator-domain clock-loss flop. The status word now
carries the core register alone and ORs it with the clock-loss bit after
the synchronizer.

**Loss when board time leaves a link domain.** A locked digitizer link
was lost at its first header without board time, so whether the loss was
counted depended on a header falling in the gap. The model had the same
rule on its own, shorter gap from the core reset to the load, and counted
no loss in 3 of 16 phases of a 24 ns core reset where the design counted
one on every link. The receiver now loses lock and counts the loss in its
first slot without board time, and the model in its first slot without a
frame count, so every locked link counts one loss.

## 2 Runs

Each new case was run on the RTL and model of 8f69fcb and on the mended
ones under Verilator (`tests/top/run_case.py`). The clear check was run on
8f69fcb with its input then named `counter_clear`. On the mended tree
`pytest -n 3 tests/top` passed 55 cases, the digitizer link tests 23, and
the neighbor link, frame timeline, check and model tests 323.

| Case or check                            | 8f69fcb                                                              | Mended |
|------------------------------------------|----------------------------------------------------------------------|--------|
| `search_after_failed_lock`               | FAIL, 20 trigger words wrong from frame 2680, `CANDIDATE_FRAMES` 0 against 20 | PASS   |
| `short_core_reset`                       | FAIL, `LOSS_COUNT` expected 0 on every link by the model, seen 1      | PASS   |
| `reset_control`                          | FAIL on the clear check: `counter clear level shorter than 1.5 clock cycles` at 51,392 ns in both neighbor links | PASS |
| `make crossings`, both images            | 2 errors in the barrel (above), endcap not run                       | 113 groups in each image, 0 errors |

The failing phase of the first case was found by moving the end of the
`link_left` reset from 880 to 970 ns in 5 ns steps on 8f69fcb: releases
of 915 to 940 ns failed and every other one passed. The case uses 925 ns.

The gap of the second case was found the same way, with a 24 ns core
reset at 0 to 600 ns into header period 80 in 40 ns steps and a sync 300
ns after it. At 40, 80 and 120 ns the model counted no loss and the design
one on every link. At 40, 80, 200, 240, 360, 400, 520 and 560 ns the model
also sent a trigger word whose first bit was due 24 to 32 ns after the
reset started, where the design sent none. That difference lies outside
this work and is listed in the README (known issue 26). The case uses
120 ns, which has only the loss difference.

## 3 Area

Both images were synthesized and packed (`flow/fit.sh`) on the mended
tree, and the barrel also on 8f69fcb, whose RTL is that of 1a9d6b6, so
the endcap's earlier figures come from run record
2026-12-23-full-chip-area. The mends add 18 flip-flops by their own count
(the registered `locked` of ten receivers and `start_passed` of eight
links) and a few gates per link. Both packed images came out slightly
smaller in LUT positions, which is synthesis noise.

| Packed image                 | Barrel before | Barrel after | Endcap before | Endcap after |
|------------------------------|--------------:|-------------:|--------------:|-------------:|
| LUT positions                | 83,458        | 83,313       | 87,713        | 87,595       |
| Flip-flops                   | 59,151        | 59,166       | 57,985        | 58,000       |
| Block RAMs                   | 153           | 153          | 149           | 149          |

`make fourstate` passed its 3 tests on the mended tree.

## 4 Not Checked

No case reaches a full search from `LINK_LOST` whose decision follows the
search event. It needs a load that moves the header grid by a number of
frames that is not a multiple of 20, with the digitizers following it,
and the model keeps the digitizers' slot grid fixed. The 1.5-cycle rule
of the clear check is a simulation assertion with ideal clocks. No
routed crossing delay exists.
