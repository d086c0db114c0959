# Neighbor Link Timing at Fixed Points

## 1 Cause

Every top-level case failed on two behaviours of the neighbor link. Halo
records went to the map store as soon as they left the crossing FIFO, 47 to
127 ns after their superframe depending on the side, so whether a frame's halo
status was read in time depended on the cable, the lane phase and the
crossing. The model took 18 core cycles after the last bit instead, and the two
disagreed on the invalid-link and halo flags. The transmitter loaded each
superframe on its link cycle grid, up to 2 bits off the send time, and after a
load it ran on the old grid until the link domain's board time was valid
again, so the first superframes after the first sync of every case were wrong.

## 2 Fix

Each record now carries its slot (status 0 to 4, hit *k* in 5 + *k*) and the
superframe number modulo 4 through the FIFO. The relay keeps a release
timeline, set at every due point, and slot *s* of superframe *q* leaves in
core cycle 20 *q* + 72 + ceil((`PIN_OFFSET` - `core_phase`) / 2) + *s*, about
343 ns + 8 *s* after the superframe's time. A record missing at its release
cycle is dropped, reported by a simulation assertion, counted in
`NEIGHBOR_LOSS` and makes the status of at least the next eight superframes
read code 3. The model releases every record at the same cycle.

The transmitter computes the first bit, 140 + ceil(2.4 `PIN_OFFSET`) bits after
the board superframe start, and shifts the lane by 0 to 3 bits in front of the
serializer. It reuses the receiver's scaled product of the pin offset, which
synthesis merges. After a load, or a `link_right` reset, superframes before the
first board superframe with a valid link board time are left unspecified in
the specification (sections 4.3, 4.5 and 11) and unlisted by the model, because
the link board time is held for eight frames after a load and no receiver
rule uses those superframes.

## 3 Results

The areas below come from the synthesis step of `flow/ooc/neighbor_link.sh`
(yosys `synth_ecp5 -nowidelut`, `LANES` = 0) followed by `nextpnr-ecp5
--out-of-context --pack-only`, and the clocks from `SEEDS=1
flow/ooc/neighbor_link.sh`, each run on the committed neighbor sources and on
the changed ones. Seeds 2 and 3 were run with the script's nextpnr command on
both netlists.

| Figure                         | Before          | After           |
|--------------------------------|-----------------|-----------------|
| TRELLIS_COMB                   | 4,716           | 4,848 (+132)    |
| TRELLIS_FF                     | 2,884           | 2,952 (+68)     |
| TRELLIS_RAMW, DP16KD           | 66, 2           | 67, 2           |
| core / link Fmax, seed 1 (MHz) | 174.70 / 213.27 | 160.18 / 201.53 |
| core / link Fmax, seed 2 (MHz) | 176.21 / 215.52 | 176.06 / 199.40 |
| core / link Fmax, seed 3 (MHz) | 165.89 / 209.21 | 166.36 / 207.21 |
| top-level cases passing        | 0 of 27         | 16 of 27        |

From the seed 1 log of the changed sources:

```
seed 1   core_clock    160.18 MHz (target 167)  FAIL  relay.normal_queue.bypass_waiting_TRELLIS_FF_Q.Q -> relay.normal_queue.stage_0_TRELLIS_FF_Q_31.CE, 1.48 ns logic 4.77 ns routing
seed 1   link_clock    201.53 MHz (target 200)  met  receive.third_TRELLIS_FF_Q.Q -> receive.pass_TRELLIS_FF_Q_1.DI, 1.48 ns logic 3.49 ns routing
```

The margin of the release was measured in the unit testbench as the core
cycles between a record's arrival at the read side and its release decision.
It is 10 to 12 cycles at equal pin offsets and short cables, 5 at 52 ns of
arrival lag and 4 at 65 ns (25 ns cable, pin offsets 30 and 20), the latest
that the specification allows. At 98.5 ns of lag every record is late, and at
96 ns none is.

## 4 Tests

The top-level testbench ran all cases against a copy of the checkout taken at
the start, with the neighbor sources, the neighbor and timing parts of the
model and the test files copied in (`CORRIENTES_TOP_JOBS` = 2). The bench
self-check passed, and 16 cases passed. The 11 that fail keep strict entries
in the known misses with their remaining causes (neighbor receiver lock,
search start, core reset, shifted sync, load cycle, relay count, and the
superframe bits after a sync off the link PLL's 20 ns grid or after a PLL
relock). The map store change that reads the status of three frames at one
instant landed after the copy was taken and was not part of these runs.

`tests/unit/test_neighbor_link.py` passed 24 tests with its one strict
expected failure. New checks: every record at its release cycle, the slack at
the arrival limits, a 60 ns cable whose records are all late and reported, and
a FIFO testbench in which one superframe's records arrive late. Each new check
failed once on a planted fault (release cycle one later in the check, code 3
forcing removed). The model tests passed 128 with 19 strict expected failures,
including two new ones for the release cycle and the sender grid, which
failed with `NB_RELEASE_CYCLES` = 73 and `NB_GRID_FRAMES` = 3. `make lint-top`
is clean for both images.

## 5 Not Met or Not Checked

The core clock misses 167 MHz on seeds 1 and 3 and the link clock misses
200 MHz on seed 2. The committed sources met both clocks on seeds 1 and 2 and
missed the core clock on seed 3. The failing paths lie in the relay queues and
the receiver, which were not changed, so the added logic moved the placement.
No placement or logic change was tried to win the margin back. The crossing list was extended for the new
registers that read the FIFO head, but `scripts/crossings.py` was not run on a
full-chip netlist. Out of context it names two of the new pointer flops after
a LUT net, so their group names on the full chip may differ. The exact send
bit holds only while the lane bits lie on the board time grid, which a sync
off the link PLL's 20 ns grid or a PLL relock breaks.
