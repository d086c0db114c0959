# Area and Timing of the Monitor and the Cluster Queue

## 1 Result

The monitor (`rtl/monitor/`) and the cluster queue with its history
(`rtl/trigger/cluster_queue.v`, `cluster_history.v`) were reworked with
their ports unchanged and timed alone on seeds 1 to 3 side by side
(`make ooc-monitor`, `make ooc-cluster_queue`, `--placer static`). The
monitor now closes its core clock target of 167 MHz on every seed and
meets its flip-flop and block RAM rows, and misses its LUT row by 495
positions. The queue closes 167 MHz on every seed as before and remains
above all three of its rows.

| Unit | Commit | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | Core clock, seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|---|
| monitor, row | | 2,400 | 1,800 | | 36 | 167 |
| monitor, before | e209cc7 | 3,906 | 1,620 | 66 | 36 | 144.57 / 137.53 / 142.71 |
| monitor, after | this tree | 2,895 | 1,671 | 66 | 28 | 176.09 / 177.53 / 177.97 |
| queue and history, before | e209cc7 | 4,249 | 4,145 | 78 | 23 | 176.12 / 173.10 / 175.41 |
| queue and history, after | this tree | 4,127 | 3,553 | 64 | 23 | 179.08 / 167.70 / 168.95 |

The queue's row (3,000, 3,000, 16) also carries the trigger link (102
positions and 115 flip-flops in synthesis), which was not run again. The
control clock of the monitor meets 83 MHz on every seed (244 to 279 MHz).
The before rows are from run records 2026-12-22-ooc-readout-monitor and
2026-12-22-links-queue-area.

## 2 Causes and fixes

**Monitor.** The 24 counter arrays each carried a queue, a step counter,
an increment and a count register, and the mean-time and sum arrays of
one engine held the same records twice. Both histograms of an engine
now share one block (mean-time bins in the lower half, sum bins in the
upper), one queue of 16-bit entries and one increment, which leaves 16
arrays and frees 8 block RAMs. All arrays count on one shared
three-cycle period: the first bin is read at the end of the first cycle
and written at the end of the third, the second bin read at the end of
the second and written at the end of the next first cycle. No read then
meets a write of its own word, so the read address compare that every
array held for register reads is gone. A register read waits for a
period without starts and reads every array in its second cycle.

The scope's level had its own 17-way selection. It is now taken from the
selected record, and the source is decoded once into a one-hot select.
Removing the record select from a synthesis shows that it still takes
462 LUT4, about 12 per bit. The lost-record count adds four table
popcounts instead of a chain of 16 one-bit adders.

The first build reached 158.05 to 165.15 MHz on the count register
through the increment into the block RAM data. Three steps closed it:

| Step | Seeds 1/2/3 (MHz) | Worst path |
|---|---|---|
| phase schedule, shared arrays | 165.15 / 158.10 / 158.05 | `present` through the increment to `counts` DIA |
| saturation from the carry out (taken back, 3,137 positions) | 160.33 / 159.62 / 162.21 | `hit_clearing` to `counts` DIA |
| local copies of the clear, register read in a register of its own | 170.18 / 158.96 / 164.93 | `present` to `counts` DIA |
| saturated count held by its write enable | 167.20 / 172.56 / 156.42 | `counts` DOB to `read_count` |
| register read passed through the count register | 176.09 / 177.53 / 177.97 | `counts` DOB to `present`, 4.26 ns logic 1.42 ns routing |

```
  seed 3   clock         177.97 MHz (target 167)  met  arrays[6].hit_time.counts.0.0.DOB8 -> arrays[6].hit_time.present_TRELLIS_FF_Q_9.M, 4.26 ns logic 1.36 ns routing
  seed 3   TRELLIS_COMB 2895  TRELLIS_FF 1671  TRELLIS_RAMW 66  DP16KD 28  MULT18X18D 0
```

**Queue.** The history copied each engine's 65-bit head body out of its
block RAMs into 520 fabric flip-flops, because Yosys does not infer a
block RAM output register. The body RAMs are now `map_ram` instances,
which place the `DP16KD` with its output register, and the read address
holds the head's slot until the next refill. The pending touch masks
and window frames leave their block RAMs the same way (128 flip-flops),
and the window matches are compared at the inputs, which also took the
`window_oldest` to block RAM data path (155.04 MHz on seed 2 of the
intermediate build) out. The retimer store holds 16 frames instead of
32 (16 `DPR16X4` instead of 30). A word is then kept for 63 cycles after
its first release cycle, against 5 needed over the range of `MAP_READ`.
The unit testbench's default release offset moved from 120 to 60
cycles, and two cases check the last cycle that finds the word (80 +
`ENGINE_LATENCY`) and the first that misses it.

A paired candidate tree (pairs, then pair winners two by two) saved 216
flip-flops and six compares but put a carry chain before each 54-bit
select and reached 146.67 / 146.03 / 136.17 MHz, so the compare of all
pair winners against each other was restored.

## 3 Checks

The unit testbenches pass with Icarus Verilog 13: `tests/unit/test_monitor.py`
(7) and `tests/unit/test_cluster_queue.py` (16, two of them new). The
monitor bench's read checks follow the new stages (`read_pipe` of seven
stages, the array read data against the read registers). The planted
fault of the monitor test now removes the saturation term from the
write enable and is still caught.

`make test` passed on this tree in 28 min 41 s on a loaded machine:
592 passed and 20 strict expected failures in the other suites, 8
passed and 36 strict expected failures in the top-level cases, the same
lists as before with the two new queue cases.

Each new unit was run beside its previous version (e209cc7, module
renamed) on random streams in a bench kept outside the repository:

| Bench | Stimulus | Result |
|---|---|---|
| queue | 20,000 cycles per seed, seeds 1 to 3, cluster rates 80 to 240 per 1,000 per engine, strays, drops, random status, release offsets 45 to 85, history reads every third cycle, resets and counter clears | every output equal in every cycle, about 5,000 words per seed |
| monitor | 6,000 cycles of traffic per seed (links, engines, accepts), random scope mode, level and post count, then every register and every word of pages 0 to 66 and 128 to 135 | 19,209 reads per seed, every value equal (scope cycle counts differ by a constant), seeds 1 to 3 with scope source 2, seeds 4 and 5 with sources 11 and 16 |

Both benches were seen to fail on a bad input: a history head with two
body bits exchanged gave 19,637 differing cycles, and a sum bin that
ignores the top at 16,320 MeV gave 256 differing reads. A release offset
of 100, beyond the new store, gave 19,902 differing cycles, as it must.

## 4 Not run

The full-chip synthesis and fit were not run on this tree, so the
measured columns of the specification's section 15.1 still hold the
earlier figures. No top-level case reads the monitor. The comparison
benches are not part of `make test`. The monitor's register reads during
traffic were compared only through the unit testbench, because the two
versions read their arrays at different cycles. Hold was not checked.
