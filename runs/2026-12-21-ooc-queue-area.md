# Area Runs of the Cluster Queue and the Map Store

## 1 Result

The cluster queue with its history now packs to 4,218 TRELLIS_COMB, down from
6,012, and closes above 167 MHz out of context on all four seeds, where it
missed on two. The map store packs to 5,469, against 5,489 before, and still
closes on all four seeds. Neither unit reaches its aim (3,000 and 4,000). The
cluster queue trades LUTs for 21 more block RAMs. The map store's largest item,
the tower offset selection, cannot shrink without a change of the
configuration interface (section 4).

The final figures were made with `flow/ooc/cluster_queue.sh`,
`flow/ooc/map_store.sh` and `flow/ooc/trigger_link.sh` (seeds 1 to 4, at most
two side by side). The sources from before the work were built with the same
scripts, the map store through `MAP_STORE_RTL`. The table below compares the
two.

| Unit | Source | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | EBR | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| cluster_queue with history | before | 2,580 | 477 | 368 | 6,012 | 4,241 | 2 | 154.82 | 182.78 | 163.32 | 173.79 |
| cluster_queue with history | after | 2,542 | 473 | 76 | 4,218 | 4,245 | 23 | 189.79 | 181.19 | 185.70 | 189.36 |
| map_store, barrel | before | 3,417 | 561 | 80 | 5,489 | 13,555 | 72 | 178.22 | 186.46 | 184.74 | 188.82 |
| map_store, barrel | after | 3,395 | 562 | 80 | 5,469 | 13,554 | 72 | 186.05 | 185.94 | 188.43 | 186.46 |
| trigger_link, no serializers | unchanged | 99 | 0 | 0 | 100 | 111 | 0 | 623.05 | 643.09 | 702.25 | 647.25 |

Fmax is in MHz for the core clock. The cell counts are those of `synth_ecp5
-nowidelut`, and TRELLIS_COMB is nextpnr's count after packing. The map store
script passes its parameters with `chparam`, which gives a slightly different
netlist from a plain `read_verilog` and `synth_ecp5` run: the same sources
gave 5,516 before and 5,475 after with `--pack-only`. A few lines of the final
cluster queue summary follow.

```
  seed 1   clock           189.79 MHz  met  history.engine[1].bodies.0.1.DOB4 -> history.engine[1].head_body_TRELLIS_FF_Q_58.M, 4.26 ns logic 1.01 ns routing
  seed 1   TRELLIS_COMB 4218  TRELLIS_FF 4245  DP16KD 23  MULT18X18D 0
Result: met (seed 1 met, 3 of 3 others met)
```

## 2 Method

Before any change, the sources of `rtl/trigger` and `rtl/map` were copied
with their modules renamed, and a randomized Verilator testbench per unit
drove the old and the new design with the same inputs and compared every
output port in every cycle, the history read port on its own clock. The
stimulus changes its cluster rate, sum spread, frame spread and lags every
few thousand cycles and adds resets, sweep jumps, flushes, frame wraps and
configuration updates. Each testbench was seen to fail on planted
differences: the tie-break of the candidate choice, the lost mark of the
history, the window frame of the history flags, the two-bit shift of the
trigger link, the tower offset of a link and the tag compare of a status
table. The testbenches were kept outside the repository. Every cluster queue
step of section 3 passed 200,000 cycles on three or four seeds. The last step
came after the changes of section 5, whose status port differs on purpose, so
it was compared against that state with the same testbench, which was seen to
fail on two more planted differences (the lookup parity of the closing frame
and a field of the stored word).

Area was measured after each step with yosys `synth_ecp5 -nowidelut` and
nextpnr-ecp5 `--85k --package CABGA381 --speed 8 --out-of-context
--pack-only`. The unit tests (`tests/unit/test_cluster_queue.py`,
`test_trigger_link.py` and `test_map_store.py`) passed after every change of
the RTL.

## 3 Cluster Queue

The queue spent 368 distributed RAMs, each taking six LUT positions after
packing, on two copies of every cluster: a 13-cycle wait for the frame status
(648 bits a cycle) and the eight 16-deep engine queues of the history (69 bits
an entry). The changes are listed below with the figures after each.

| Step | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | EBR |
|---|---|---|---|---|---|---|
| before | 2,580 | 477 | 368 | 6,012 | 4,241 | 2 |
| record bodies written once into a block RAM per engine on arrival, queues holding slot, flags and lost mark | 2,605 | 485 | 118 | 4,561 | 4,286 | 18 |
| window frames, touch masks and window matches wait in block RAM | 2,611 | 485 | 86 | 4,375 | 4,278 | 23 |
| status frame held, no increment (section 5) | 2,583 | 473 | 86 | 4,319 | 4,278 | 23 |
| frame and constant bits left out of the retimer store, one status lookup for the closing frame | 2,542 | 473 | 76 | 4,218 | 4,245 | 23 |

The first step gained 1,451. A body is written to slot `arrival` of its
engine's 256-deep RAM in the cycle it arrives, and the queue entry that follows
13 cycles later carries only the slot. The head reads the body from the block
RAM when it is refilled and copies it one cycle later, before it can be
granted, so the ring sees the same records in the same cycles. A body must be
read within 256 cycles, and the bound is 157 (13 cycles of wait, 16 entries
ahead and a grant at least every nine cycles). The unit testbench now asserts
it. With the bound lowered to 140 the overload case fails once, and with 40 it
fails often. A first build without `no_rw_check` on these RAMs had yosys add a
collision bypass to each and was 564 LUT4 and 720 FF larger. After the first
two steps the queue reached 190.01, 179.21, 190.48 and 179.73 MHz. The
history path that had limited two seeds (queue write index through the full
compare into the write enables of 18 distributed RAMs per engine, 5.1 ns of
routing) went away with the narrower queues, and the critical path is now the
block RAM read into the head copy (4.26 ns clock to output).

The second step gained 186 for five block RAMs. The last two are small. The
retimer store keeps 60 bits instead of 67, and the two accumulators share one
status lookup, whose parity is taken a cycle ahead from the even window.

What is left is mostly the candidate choice. Two eight-way trees with
all-pairs compares at the second level use 18 compares of 26 bits (468 packed
positions), and their payload multiplexers and registers take about 800 more,
measured by building without the payload select. The one-hot pick of the
history takes about 350 LUT4, the history flags about 300 and the counters
163. Carrying an engine index through the tree instead of the payload was
worked through again and needs the same multiplexers, so it was not built.

## 4 Map Store

No area change was found that keeps the ports as they are. The tower offset
selection takes 1,401 TRELLIS_COMB, measured by building with the offset
multiplexer replaced by a constant (4,115 without it), and its copies of the
configuration bus take 3,336 FF. Each link picks one of 32 six-bit offsets
from a static 1,536-bit bus. A distributed RAM per link indexed by tower needs
four DPR16X4, but loading it from the parallel bus needs the same 32-to-1
multiplexer for the walk, or one LUT per bit for a shift register, so it
gains nothing. A table loaded through a narrow write port from the register
bank would save about 1,150 LUT positions and the 3,336 FF, and even then the
map store would pack to about 4,100. The 72 tag compares (about 430 LUT4) and
the ten writers' limit and scrub compares come next, and all are needed for
the port behaviour.

## 5 Status Records

Two differences from the Delayed-Cluster Trigger Board Specification, section
5.3, were removed on purpose.

A read now takes frames X, X + 1 and X + 2 from all ten tables at one
instant, from eight banks by frame mod 8, and returns them in the third,
fourth and fifth cycle after `status_read_frame` changes to X. The cluster
queue holds `status_read_frame` at N - 1 from 36 cycles after the map read of
frame N starts, so the read is 37 cycles after the map read, and takes the
results in the cycles where it took them before. The old map store, driven
with the old walk of N - 1, N and N + 1 over three cycles, shows a record of
N + 1 that lands at the end of the read cycle, and the new one reads it as
missing.

A record is now cleared when it is read for the last time, as X, in the
first following cycle without a record for that table. The sweep is gone.
Clearing at the last read alone does not keep stale records out. The
specification's timeline writes the halo status of frame N up to 921 ns (plus
65 ns of cable and pin offset) after its close, while its last read, with the
clusters of frame N + 1, is at 608 + 296 = 904 ns. A record landing between
904 and 986 ns would never be cleared, and with 128 slots and a two-bit tag it
would match frame N + 512 if no record of N + 128, N + 256 or N + 384 reached
that slot. The writer therefore keeps a status record out of its table when
its frame is at or up to 127 frames before the newest frame read for the last
time. The specification should state this rule. The Map Store Murphi message
model already clears a status record at its read.

The first build took that test in the table's write cycle and reached 128.29
and 128.75 MHz on seeds 1 and 2 (an 8-bit subtract into the write enables of
the distributed RAMs). The test moved into the writer's third stage, a cycle
ahead, and the write enables went back to the depth of the sweep version.

The tests listed below were added or rewritten in `tests/unit/test_map_store.py`.
The first two fail on the old map store.

| Test | Checks |
|---|---|
| `test_status_cleared_at_its_last_read` | a record is missing at a read after its last read, and a record landing after its last read is dropped |
| `test_status_frames_read_at_one_instant` | a record landing at the end of the read cycle is missing from the X + 2 result |
| `test_status_reads_around_a_frame` | visibility at the landing cycle with the new port timing |
| `test_status_records_cleared_before_their_tag_repeats` | replaces the sweep test, reads 512 frames later are missing |

The old map store fails the one-instant test mainly because it returns only X
for a held frame. The instant itself was shown with the old walk as above,
outside the unit tests. The cluster queue testbench models the new port,
reads all three records at sweep 4 N + 20, and places records just at and
just after each of the three reads of a frame.

## 6 Top-Level Testbench

All 35 tests of `tests/top/test_top.py` were run with `--runxfail` (Verilator)
on the working tree and on a copy of it with the old `rtl/trigger` and
`rtl/map` sources. Both gave 27 failures and 8 passes, and every case report
was the same apart from build and simulation times. In particular the trigger
words of all 33 cases matched between the two (for example `r2_edge_shower_left`,
1,447 expected and 1,439 matched in both). The remaining word mismatches
belong to the listed halo status and neighbor link misses (halo status records
that reach the map store after the status read). The part of the listed halo
read miss that describes frames N and N + 1 read one and two cycles after the
status read point no longer applies to the RTL, although no case showed a word
that depended on it. Other files of the working tree changed while the run
went on, so three barrel builds took part in the new run.

## 7 Not Checked

- Neither aim is met: 4,218 against 3,000 and 5,469 against 4,000.
- The cluster queue uses 23 block RAMs against the requirements' estimate of
  8 for the cluster queue, retimer and trigger link.
- The bit-exact model reads the status of frames N - 1 to N + 1 at
  `status_read_time(N)` and keeps every record by full frame number, so it
  has no slot, no clear and no late-record rule. Whether its instant falls on
  the same core cycle edge as the RTL's read was not compared.
- The corrientes-l1t Unit Interfaces, section 4.4, still gives the old status
  port timing (a result two cycles after each frame).
- A read is started only by a change of `status_read_frame`. Two reads of the
  same N - 1 in a row (after a count load) or a first N - 1 of 0 after a reset
  miss a read, both inside a flush whose reads are ignored.
- A last-read clear that waits through a record in every cycle until the next
  read is replaced by that read's clear. At one record a frame per table this
  cannot happen.
- The endcap map store and `READ_LATENCY` 2 and 4 were simulated in the unit
  tests but not synthesized or placed.
- The block RAM routes of the history and of the map store are timed out of
  context only, where the RAMs sit next to their registers.
