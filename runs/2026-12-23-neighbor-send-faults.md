# Neighbor Sender Faults and Core Reset Outputs

## Cause

The first superframe after the first load of the frame count left with
the right content but the whitening of another number. The sender starts
the seed of the next superframe in send cycle 8 from its own free-running
send number. When it first takes up the board time, the send number
jumps past cycle 8, so the seed still belonged to the old number
(superframe 205 of the unit bench was whitened with number 6, board
superframe 5 of the top level with 18). `fresh` was not involved.

A loading sync in mid-traffic let the relay take the status records of
the flushed frames, which arrive after the flush, so the codes of the
frames below the first normal frame read 0 where the map store drops
those records. A core reset cleared the trigger link's data registers in
mid-word and turned the relay's codes to 3 while the superframe before
the reset was still waiting to sample them. After a clock loss the simulation
model of `CLKDIVF` measured the gap across its reset as an input period
and restarted the link divider on the other edge clock phase, so every
superframe left two lane bits early.

## Fix

The sender restarts the seed, registered, when the send number has moved
past cycle 8, computes six seed steps a cycle, and sends zeros for a
superframe whose seed does not match its number. The relay drops records
of frames below the first normal frame while the window of the map store
is open. The trigger link's data registers have no reset, so a word that
it has taken is finished. The relay's code walk runs through a reset and
gives codes 3 when a reset or a lost count broke it, and the sender no
longer gates on `synced`, so a superframe composed before a reset is sent
whole. `CLKDIVF` forgets its last edge in reset. The specification,
sections 4.3, 4.4, 8.6 and 11, states the send bit for any link clock
phase and what a core reset lets reach the pins, and the model follows
both.

## Runs

The neighbor unit tests (47 with the whitening bench) pass in 4 min 7 s
on four workers after the split into four files. Each new test failed on
the previous RTL: the first superframes after a sync (3 of 5), the
records below the first normal frame, the core reset cases (4 of 5, with
the old code reset), and the send bit at every link phase (with
`TX_FIXED_BITS` 45). The trigger link bench fails on the old reset and
the divider bench on the old `CLKDIVF` (phase 0).

Top-level cases against the model, `tests/top/test_top.py`:

| Tree | Passed | Strict expected failures |
|---|---|---|
| start (e209cc7) | 8 | 36 |
| whitening fixed (c4321aa) | 34 | 10 |
| relay flush and core reset (c34d173) | 39 of 46 | 7 |
| divider restart (35e10f6) | 40 of 46 | 6 |

Out of context, one link, seeds 1 to 3 (`make ooc-neighbor_link`):

| One link | Second pass of 2026-12-22 | This run | Allocation |
|---|---|---|---|
| LUT positions (TRELLIS_COMB) | 4,509 | 4,588 | 1,800 |
| Flip-flops | 2,054 | 2,069 | 1,500 |
| DPR16X4 | 74 | 74 | |
| Block RAM | 1 | 1 | 2 |
| core_clock (MHz) | 124.60, 129.89, 131.37 | 119.90, 127.71, 130.82 | 167 |
| link_clock (MHz) | 176.40, 183.25, 180.47 | 175.87, 182.98, 180.73 | 200 |

The first build with the unregistered restart reached 164.93 to 172.21
MHz on `link_clock`, on `send_number` through the compare into the seed
load. With the restart registered the worst link path is the receiver's
search again. The worst core paths run from the merged `running` flop
into the relay's queue heads.

```
seed 1   core_clock    119.90 MHz (target 167)  FAIL  release_valid_TRELLIS_FF_Q.Q -> relay.priority_cache[1]_TRELLIS_FF_Q_13.DI
seed 2   link_clock    182.98 MHz (target 200)  FAIL  receive.time_age_TRELLIS_FF_Q.Q -> receive.best_length_TRELLIS_FF_Q_3.LSR
```

`make test` passed with three workers: 606 passed and 20 strict expected
failures in 23 min 12 s, and the top-level cases 40 passed and 6 strict
expected failures in 9 min 40 s. The four-state run passed (3 tests).

## Not checked

The model's link clock phase after a clock loss that removes a number of
reference edges that is not a multiple of five is exercised by no case.
Whether the receiver window holds a superframe three bits early when the
two boards' link clocks lie at different phases was not checked. The
`link_right` reset boundary case still differs from the model, through
the map store's status codes.
