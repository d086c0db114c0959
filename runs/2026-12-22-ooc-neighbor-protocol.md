# Neighbor Link on the Superframe Protocol, Out of Context

## 1 Change

The neighbor link was rebuilt to the superframe format of the
specification's section 4: three hit slots, whitening by superframe
number, a training pattern every 32nd superframe, the CRC-2, a 2-bit code
per frame in the frame's deadline superframe, the relay fed from the record
stream of the edge digitizer link with its own first-hit rule, and halo
records released at fixed core cycles. The relay composes superframe *q*
in core cycle 20 *q* + 8 + ceil((``PIN_OFFSET`` - ``core_phase``) / 2),
one cycle after the last record that can be eligible for it, and forms the
codes 17 cycles later, when the link validity of the frames of *q* - 1 is
known. The transmitter samples the codes 21 link cycles after it loads the
hit slots, just before they leave.

## 2 Setup

`make ooc-neighbor_link` runs `flow/ooc/neighbor_link.sh`: yosys
`synth_ecp5 -nowidelut` with `LANES = 0`, then nextpnr-ecp5 on the
LFE5U-85F-8BG381 with `--out-of-context --placer static`, seeds 1 to 3 side
by side, targets 167 MHz on `core_clock` and 200 MHz on `link_clock`. Paths
between the clocks are not timed. The machine was shared with other runs
(load average about 26).

## 3 Results

Neither target is met. The table below gives the last run, on the
committed RTL, against the previous link (run record
2026-12-21-ooc-neighbor-link, earlier superframe format) and the
allocation of the specification's section 15.3, halved for one link.

| One link | Previous link | This run | Allocation |
|---|---|---|---|
| LUT positions (TRELLIS_COMB) | 4,084 LUT4 | 4,645 | 1,800 |
| Flip-flops | 2,882 | 1,931 | 1,500 |
| DPR16X4 | 66 | 74 | |
| Block RAM | 2 | 1 | 2 |
| Multipliers | 0 | 0 | 0 |
| core_clock, seeds 1 to 3 (MHz) | 173.88, 173.49, 173.91 | 83.65, 85.66, 81.77 | 167 |
| link_clock, seeds 1 to 3 (MHz) | 203.83, 220.46, 211.69 | 147.34, 137.12, 141.92 | 200 |

From `build/ooc/neighbor_link/summary.txt`:

```
seed 1   core_clock     83.65 MHz (target 167)  FAIL  relay.queue_memory.0.0.DOA1 -> relay.normal_read_TRELLIS_FF_Q_5.DI, 6.26 ns logic 5.70 ns routing
seed 2   core_clock     85.66 MHz (target 167)  FAIL  timeline.residue[1]_TRELLIS_FF_Q_2.Q -> timeline.fifth_2_TRELLIS_FF_Q_1.DI, 4.52 ns logic 7.15 ns routing
seed 3   core_clock     81.77 MHz (target 167)  FAIL  halo_fifo.read_pointer_TRELLIS_FF_Q_2.Q -> halo_fifo.seen_rows.0.11$DPRAM_COMB3.WRE, 3.18 ns logic 9.05 ns routing
seed 1   link_clock    147.34 MHz (target 200)  FAIL  receive.ended_bits_TRELLIS_FF_Q_72.Q -> receive.broken_TRELLIS_FF_Q.DI, 2.77 ns logic 4.02 ns routing
```

Synthesized with the hierarchy kept, the relay takes 1,621 LUT4, 132
CCU2C, 40 DPR16X4 and 593 flip-flops, the receiver 633 LUT4, 164 CCU2C
and 688 flip-flops, the halo FIFO 251 LUT4 and 34 DPR16X4, the
transmitter 192 LUT4, the timeline 99 and the link level 149. The relay's
queue heads (three entries of 44 bits per class, each cycle compacted on
expiry and appended to) and the three-way slot choice are most of its
logic. They are there because the hit slots must be chosen one core
cycle after the last eligible record.

Five builds led here. The first stopped in synthesis, because the queue
RAM had two write ports. The next three reached 44.87, 60.92 and 72.97
MHz on `core_clock`, limited in turn by the superframe count of the
timeline (a division by 5 in one stage), the clear pointer of the frame
table (ten adders between the timeline and the table's write data) and
again the timeline. The count is now taken from the residues of the
frame nibbles through a table, and the clear pointer carries its frame's
superframe and residue and counts them on. On `link_clock` the superframe
rules moved into a stage of their own (63 to 147 MHz). A multiplier that
synthesis inferred for a divide by 5 was replaced by shifts and tables.
The remaining paths run through the queue block RAM's output, the
nibble residue sum and the halo rows table, each with more routing than
logic delay. Cutting the area was not attempted in this run.

## 4 Second Pass on the Worst Paths

A second pass worked through the worst path of each build, nine builds in
all, each run with the unit testbench on the same tree. Every path that
the first pass left was found again, and most were followed by another
of the same kind in the relay's queue heads.

The block RAM of the relay queue fed the expiry check, the append and the
refill decision in the cycle of its read. Its output now goes through a
register first, and a refill is started from the entries held and the
fetches in flight, without waiting for the removals of the same cycle.
The timeline summed six nibble residues and reduced the sum in one stage.
It now takes the residues of the three bytes (256 = 1 mod 5), and every
residue and quotient is a table, which also removed the dividers that
synthesis had built (89 `CCU2C` in an intermediate build, 3 now). The halo FIFO read its record RAM
and then the rows-seen RAM in one cycle. The head record is now held in
a register, and a double hit writes back the row set unchanged, so the
write enable no longer waits for the table read.

The relay's queue heads were compacted each cycle on the slot choice of
the composition and on the deadline compares. Both now act through marks.
The sent entries are marked in the composition cycle, the expiring ones
in the cycle after, when the new superframe number is in, and both leave
in the cycle after that. The hit slots are filled in the cycle after the
composition from the marked heads, the last sent sequence numbers are
taken then, and the code walk starts a cycle later and reads its tables
through a register. The hand-over toggle and the codes therefore move one
core cycle later, and the codes check of the testbench (stable two link
cycles before sampling) still passes in every case. Entries can
expire only when a composition moves the number on, because a hit that is
not relay-late is never past its deadline on arrival and a fetched entry
is checked as it leaves the block RAM. A new hit is checked on its way
into the queue heads as well, so that one arriving late, against that
argument, is still discarded and counted.

On `link_clock` the superframe rules are taken per slot a cycle earlier,
the end of a superframe is found a cycle ahead (it always falls in arrival
cycle `kept_cycle` - 1, where the data number is `arrival_before`), the
search starts a cycle after its training window opens, and the run
compares of the search are registered. The halo FIFO judges its room from
a read pointer one cycle older and one entry short. The clear pointer of
the relay's frame table compares with a registered target.

The run compares are a path that is allowed a cycle of lag. Their inputs
change only at a decision, at least 24 cycles apart, or in cycle 23 of
the arrival grid, and decisions fall in cycles 3 to 22. A simulation check
in the receiver reports any decision whose registered compare differs
from the live one. Inverting the registered compare in a copy of the tree
made the light-traffic test fail with 964 such reports.

The table below gives the first-pass figures and the last build of this
pass.

| One link | First pass | Second pass | Allocation |
|---|---|---|---|
| LUT positions (TRELLIS_COMB) | 4,645 | 4,509 | 1,800 |
| Flip-flops | 1,931 | 2,054 | 1,500 |
| DPR16X4 | 74 | 74 | |
| Block RAM | 1 | 1 | 2 |
| core_clock, seeds 1 to 3 (MHz) | 83.65, 85.66, 81.77 | 124.60, 129.89, 131.37 | 167 |
| link_clock, seeds 1 to 3 (MHz) | 147.34, 137.12, 141.92 | 176.40, 183.25, 180.47 | 200 |

The builds moved `core_clock` on seed 1 from 83.65 to 89.98, 109.88,
110.30, 104.53, 121.52, 117.52, 130.72, 130.84 and 132.57 MHz. The
committed RTL differs from the ninth build only in an alias of the
removal marks, and it reached 124.60 MHz on seed 1 (table above), which
shows how far placement alone moves these figures. The fifth build found
the end of a superframe ahead through the general index subtraction and
took `link_clock` down to 111.02 MHz, which the fixed arrival cycle above
undid. A tenth build kept the block RAM empty flag of
each queue class as a register, in place of the pointer compare on the
new-hit append. It reached 128.22, 134.48 and 129.95 MHz on `core_clock`
with 84 more flip-flops and was not kept.

From `build/ooc/neighbor_link/summary.txt` of the last build:

```
seed 1   core_clock    124.60 MHz (target 167)  FAIL  halo_fifo.head_TRELLIS_FF_Q_19.Q -> halo_fifo.seen_rows.0.11$DPRAM_COMB3.WRE, 2.10 ns logic 5.93 ns routing
seed 2   core_clock    129.89 MHz (target 167)  FAIL  relay.priority_sequence_TRELLIS_FF_Q_6.Q -> relay.read_class_TRELLIS_FF_Q.LSR, 2.30 ns logic 5.40 ns routing
seed 3   core_clock    131.37 MHz (target 167)  FAIL  relay.priority_read_TRELLIS_FF_Q_6.Q -> relay.read_class_TRELLIS_FF_Q.LSR, 2.30 ns logic 5.31 ns routing
seed 1   link_clock    176.40 MHz (target 200)  FAIL  receive.data_number_TRELLIS_FF_Q_2.Q -> receive.check_TRELLIS_FF_Q.DI, 1.65 ns logic 4.01 ns routing
seed 3   link_clock    180.47 MHz (target 200)  FAIL  receive.ended_newest_TRELLIS_FF_Q.Q -> receive.broken_slots_TRELLIS_FF_Q_2.DI, 1.94 ns logic 3.60 ns routing
```

Synthesized with the hierarchy kept (`synth_ecp5 -nowidelut -noflatten`,
no placement), the units of the last build take the figures below, against
the first pass where section 3 gives them. The relay gained 80 flip-flops
for the fetch register, the marks and the slot fill stage.

| Unit | LUT4 | CCU2C | DPR16X4 | Flip-flops | First pass |
|---|---|---|---|---|---|
| relay | 1,581 | 137 | 40 | 673 | 1,621 LUT4, 132 CCU2C, 593 flip-flops |
| receiver | 662 | 158 | 0 | 702 | 633 LUT4, 164 CCU2C, 688 flip-flops |
| halo FIFO | 246 | 22 | 34 | 135 | 251 LUT4 |
| transmitter | 192 | 53 | 0 | 216 | 192 LUT4 |
| timeline | 85 | 3 | 0 | 75 | 99 LUT4 |
| link level | 149 | 60 | 0 | 248 | 149 LUT4 |

Neither target is met. The worst `core_clock` paths now end on the
relay's refill decision (from the read and write sequence numbers through
the count of heads held and fetches in flight) and on the write enable of
the halo rows table, and on the queue heads a little below them, with
about 70 % of the delay in routing. Registering the empty flags alone did
not help (tenth build). Taking these further needs the whole refill and
append decision a cycle ahead, or a head that is a small ring with a
moving start instead of a compacted array. The area was cut only by the timeline tables and is 2.5 times
the allocation. The queue heads, the receiver's superframe registers
(capture, ended bits and record fields, about 300 flip-flops) and the
32-bit counters with their Gray copies are the largest parts, and none of
them was rebuilt in this pass.

## 5 Unit Testbench

`python3 -m pytest tests/unit/test_neighbor_link.py
tests/unit/test_neighbor_whitening.py` runs two boards back to back in
Icarus, or one board fed from a listed lane stream, and compares every
superframe at the pads, every halo record and its release cycle, and the
counters with a reference of sections 4.4 and 4.5 written in Python.

The run at the committed RTL gave 20 passed in 8 min 34 s on the shared
machine (19 neighbor link tests and the whitening test). The cases and what
each checks are listed below.

| Test | Checks |
|---|---|
| light traffic, three pin offsets and phases with cables of 0 to 25 ns | every superframe bit at the pads against the reference, lock at the 17th training superframe, every halo record and its release cycle |
| overload | codes 1 and 2 sent, discard counters equal to the reference |
| relay-late and invalid frames | all-3 codes in the superframe after the deadline |
| first hit | a second hit of an edge tower in a frame is not relayed |
| idle, quiet and loaded streams | no lock at any of 96 bit offsets (loaded: energies carry runs of the training pattern) |
| training outside the window | no lock at 45 offsets outside the window |
| lock and halo double hit | lock superframe, second halo hit of a row dropped and counted |
| one-bit slip, repeat and drop | loss before the next training superframe, relock after a new search |
| wrong frame count, by 1 and by 32 | no lock, or lock lost within eight superframes, every final code 3 |
| each direction relocking while the other is down | relock of one side with the other cut |
| failing check | a superframe with a changed code and the old check costs the lock |
| halo FIFO alone, late superframe 6 and 9 | release slots, 13 late records dropped and counted, status code 3 until the receiver has relocked, second hit of a row dropped (added after the run above, 2 passed) |

Two planted faults were run on copies of the tree. Taking out the
relay's first-hit rule made the first-hit test fail. Taking the check
out of the locked receiver's pass made the failing-check test fail; the
wrong-count test had not caught it, because the superframe rules caught
the garbage instead, which is why the failing-check test was added.

In the second pass (section 4) the same two files were run on the tree
of every build, with 22 passed each time in 9 min 41 s to 11 min 49 s on
a machine running up to four suites at once, and on the committed RTL in
9 min 52 s. A check of the registered run
compares was added to the receiver for simulation and was seen to fail
on a copy of the tree with the register inverted (section 4). The
tenth build's check of its empty flags failed the overload test with 325
reports when one flag was never set again after a fetch, and left with
that build. The suite was not made faster. Its three stream tests that
must never lock take 81, 79 and 63 s, the two wrong-count tests 54 and
44 s and the two relock tests 52 and 45 s, about half of the run.

The measured figures against the specification's superframe timing are
these. Superframes leave on their nominal bit (shift 0) for pin offset 0,
and one or two bits early for pin offsets 17 and 39 (shifts -2 and -1),
in a bench whose lane bits do not lie on the board time grid of 5/3 ns.
Halo records reach their release cycle with no late record in any case.
With a 5 ns cable the receiver keeps bit offset 7 of its 36-bit window,
with 12 ns offset 12.

## 6 Not Run or Not Met

The area and timing targets are not met (section 3). The Murphi edge
model (`make model`, edge_exchange at both sizes) found no error, so it
gave no counterexample to turn into a test. It leaves out the lane, the
first-hit rule and link loss, which the unit testbench covers. The top
level still instantiates the former ports and was not built.
