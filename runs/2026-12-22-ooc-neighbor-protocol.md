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

## 4 Unit Testbench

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

The measured figures against the specification's superframe timing are
these. Superframes leave on their nominal bit (shift 0) for pin offset 0,
and one or two bits early for pin offsets 17 and 39 (shifts -2 and -1),
in a bench whose lane bits do not lie on the board time grid of 5/3 ns.
Halo records reach their release cycle with no late record in any case.
With a 5 ns cable the receiver keeps bit offset 7 of its 36-bit window,
with 12 ns offset 12.

## 5 Not Run or Not Met

The area and timing targets are not met (section 3). The Murphi edge
model (`make model`, edge_exchange at both sizes) found no error, so it
gave no counterexample to turn into a test. It leaves out the lane, the
first-hit rule and link loss, which the unit testbench covers. The top
level still instantiates the former ports and was not built.
