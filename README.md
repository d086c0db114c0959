# corrientes-l1t

Two FPGA images, barrel and endcap, of a Level-1 delayed-cluster
calorimeter trigger board, built from one Verilog source for the
LFE5U-85F-8BG381. Each image clusters a tile of 256 towers every 32 ns
frame from eight digitizer links and two neighbor links, and sends at
most one delayed-cluster candidate per frame on a four-pair trigger link
exactly 1,000 ns after the frame closes at the digitizer pins. The
images differ only in the core region (barrel 16 x 16, endcap 8 x 32).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, timeline, clustering rules, flush, resets, rates, corrections to the architecture |
| `doc/interface.rst` | ports with balls, registers, meeting requests, external timing budgets |
| `doc/pinout.rst` | pin, bank and clock plan |
| `doc/units.rst` | unit hierarchy and the records passed between units |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | synthesizable Verilog, top level `rtl/top/corrientes_top.v` |
| `sim/primitives/` | behavioural models of the ECP5 clocking and I/O primitives |
| `sim/tb/` | top-level testbench driven at the pins, RGMII PHY model |
| `model/` | bit-exact Python model, rate study, Murphi models (`model/murphi/`) |
| `constraints/` | pin table and the LPF generated from it |
| `flow/` | synthesis, place and route and out-of-context scripts |
| `tests/` | model tests, unit testbenches, top-level cases, check tests |

## Build and test

The tools are Yosys 0.69 with its built-in slang frontend, nextpnr-ecp5
0.11, ecppack, Verilator 5.046, Icarus Verilog 13, rumur and Python 3
with pytest, pytest-xdist, numpy and docutils. The test command is

    make test

which parses the documents, checks the pin plan against the device
database and the flow scripts' device options, lints the whole design
for both images and runs every pytest suite (model tests, unit
testbenches, top-level cases against the model, and the tests of the
project's own checks). The top-level cases run case by case on three
workers. The other suites run on eight workers, a file per worker except
for the digitizer and neighbor link tests, which build their benches per
worker and spread test by test. Other targets are listed below.

| Target | Runs |
|---|---|
| `make synth` | full-chip synthesis of both images (about 20 minutes each); an image whose inputs have the same content hash is skipped |
| `make fit` | synthesis and the fit check after packing |
| `make crossings` | every clock crossing of both synthesized images against `constraints/crossings.tsv` |
| `make mutation` | the planted faults of `tests/mutation/faults.tsv`, each of which must be caught |
| `make fourstate` | the four-state Icarus run of the top level, outside `make test` (about 4 minutes) |
| `make pack` | synthesis, place and route on seed 1 and bitstream pack |
| `make pnr-full` | place and route of both images on seeds 1 to 4 (`IMAGES` and `SEEDS` select; `PNR_ALLOW_FAIL=1` lets a run that misses timing finish; a run that has not routed after `PNR_TIME_LIMIT` seconds, 14,400 by default, fails and leaves its placement picture) |
| `make model` | Murphi model checks of the map store (about 4 minutes) |
| `make model-selftest` | the seeded Murphi faults, each must give a counterexample |
| `make ooc-<unit>` | out-of-context run of one unit |
| `make results` | every result above from committed files |

`flow/synth_units.sh` synthesizes an image with the hierarchy kept and
writes the per-unit table of `scripts/unit_table.py`.

CI runs `.ci/run`, which installs its packages, runs `make test` and the
planted faults, and synthesizes both images side by side, checks their
fit after packing and checks their clock crossings. Placement and
routing are full-size runs outside CI. `flow/fit.sh` fails on an image
above the device or the bar of the specification's section 15.1, and
`scripts/fit_gate.py` then compares each image with the listed misses of
`flow/fit_misses.tsv`: CI passes only if every resource above the bar is
listed there and every listed resource is still above it. Both images'
LUT positions are listed now (known issue 1), so CI passes with the fit
check failing on them, and fails on any other resource above the bar or
on an image that comes within it while still listed.

### Planted faults

`make mutation` plants each active fault of `tests/mutation/faults.tsv`
in its own copy of the tree and runs the checks that cover the changed
file (its unit testbench, `make lint-top`, `scripts/check_pins.py` or
`scripts/check_flow.py`). The same checks must first pass on an
unmodified copy, and the target fails unless every fault is caught. Rows
are added only by `scripts/mutation.py draw`, from twelve fixed operators
and a fixed seed, and are committed before they are run.
`make mutation-show` prints each row's line and fault, and
`tests/mutation/README.md` describes the columns and rules. The first
run caught all six rows (run record 2026-12-21-mutation).

## Status

Figures below come from commit 4acf6ac (RTL of 28937bc) unless a run record or another
commit is named. "Met" means run and passed, "open" means not met or not
built.

| Item | State | Figure or reason |
|---|---|---|
| Specification, interface, unit and review documents | met | `doc/`, parsed by `make check-docs` |
| Bit-exact model and its tests | met | 229 pass, none listed as a miss; the model sends and receives the neighbor protocol of the specification's section 4 and applies the ownership rule of 4.6 |
| Murphi models | met | map store (run record 2026-12-21-model-check) and the edge exchange of section 4 (`make model`) |
| Pin, bank and clock plan | met | skeleton placed, routed and packed on seeds 1 to 4 (`flow/skeleton.sh`) |
| Units built | met | eight digitizer links, two neighbor links on the protocol of section 4, 72 map RAMs with per-hit fields, core with the boundary-hit seed test and window memories for both images, eight engines with twelve multipliers each, queue, retimer, trigger link, commands, flush, busy, host port with the register protocol, readout, time histograms and scope |
| Host port and register protocol | met | 17 unit cases through an RGMII PHY model (`make test-host_port`); no top-level case sends a frame yet (known issue 23) |
| Readout, histograms and scope | open | built and wired at the top level, 11 and 7 unit cases pass (`make test-readout test-monitor`); no top-level case reads an event or a histogram, and both units miss their rows and 167 MHz (known issue 6) |
| Lint of the whole design, both images | met | `make lint-top` |
| Clock crossings listed and synchronized | met | 112 groups in each synthesized image, each in `constraints/crossings.tsv` (`make crossings` at 4acf6ac); no routed crossing delay exists |
| Planted faults caught by the checks | met | 6 of 6 (run record 2026-12-21-mutation) |
| Top-level testbench against the model | open | 8 of 44 top-level tests pass, the bench self-checks; all 36 design cases are strict expected failures, mostly on one stale neighbor superframe after the first load (run at 28937bc, known issue 9) |
| Out-of-context timing, a third above each clock | open | met by the map store and the engine; not met by the core, the neighbor links, the readout, the monitor and the host port's transmit clock (known issue 8) |
| Unit allocations of the specification's section 15 | open | met by the map store; every other unit is over its row (known issue 1) |
| Fit of the full image | open | `flow/fit.sh` fails on both images: barrel 86,493 LUT positions (103.4 % of the device), 59,531 flip-flops, 161 block RAMs, 96 multipliers; endcap 89,136 (106.6 %), 57,852, 157, 96 (RTL of 28937bc, run record 2026-12-22-full-chip-reworks) |
| Full-size place and route | open | the complete images exceed the device and were not placed; a routing trial of the images with the reworked map store, core and engines only (80 and 82 % of the device) had not routed after about 100 router iterations, 5,764 overused wires at best (run record 2026-12-22-full-chip-reworks, known issue 19) |
| Halo timeline, ownership at the edge | open | the model closes the timeline (`MAP_READ` 67 to 72) and applies ownership; the RTL core has no ownership input (known issues 2 and 3) |
| Four-state run in Icarus | met | run record 2026-12-21-four-state; with the host port built, 3 passed at 4cf0efc; not run on this tree |
| Long rate runs in Verilator, coverage, gate-level run, hold check | open | not run |

Out-of-context figures per unit are in the run records
`runs/2026-12-22-ooc-*.md` and `runs/2026-12-22-links-queue-area.md`.

## Known issues

1. **Resource bar and unit allocations.** Neither image fits the bar of
   62,000 LUT positions (barrel 86,493 and endcap 89,136 at 28937bc, above the device itself; flip-flops 59,531 and 57,852 are within the bar). The units out of context against
   their rows of the specification's section 15 (endcap; LUT positions
   are `TRELLIS_COMB` after packing, run records of 2026-12-22):

   | Unit | LUT positions | Row | Flip-flops | Row |
   |---|---|---|---|---|
   | Digitizer links (8) | 9,480 | 7,600 | 7,896 | 7,600 |
   | Neighbor links (2) | 9,018 | 3,600 | 4,108 | 3,000 |
   | Map store | 4,469 | 4,500 | 3,369 | 3,500 |
   | Core | 38,989 | 26,500 | 21,949 | 24,000 |
   | Engines (8) | 12,440 | 7,200 | 7,704 | 8,800 |
   | Queue, retimer, trigger link | 4,249 | 3,000 | 4,145 | 3,000 |
   | Histograms and scope | 3,906 | 2,400 | 1,620 | 1,800 |
   | Host part, readout | 5,548 + 4,698 | 5,000 | 2,656 + 1,814 | 4,500 |

   The core is the largest gap. Its seed test alone packs to 13,807
   positions, close to the specification's estimate, but the window
   memories of the fetch path take 8,064 positions in the endcap and
   10,752 in the barrel as distributed RAM, and the rest of the window
   path about twice its estimate (specification 15.5). Moving the window
   memories into the 36 block RAMs of the row saves about 1,500 and
   needs a fourth answer cycle. Each engine is 1,555 positions against
   900: the choice of nine operands from twelve entries, the cut-set
   choice, the numerator shift and the two queue banks take about 730.
   The neighbor links are 2.5 times their row with no field narrowed
   and nothing shared between directions. The digitizer links repeat
   about 155 flip-flops and an estimated 200 positions of logic that all
   eight could share through new ports. The cluster queue needs 23 block
   RAMs against 16 and holds 1,404 flip-flops of candidate payloads. The
   register bank's read multiplexer over 48 counter words takes about
   1,690 LUT4. Fifth and later attempts at the core's size (this
   rework to boundary hits, with the earlier first synthesis, capture
   restructure, area pass and window fetch) have missed its row, so the
   core's figure stands as the best with the cause above.
2. **Halo timeline in the RTL.** The model meets the halo timeline of
   the specification's section 11 at `MAP_READ` 67 to 72 (margins of 44,
   60 and 68 ns at 72), and the 19 model tests that failed on it pass.
   The rebuilt neighbor link releases halo records on the schedule of
   section 4.5, but no top-level case yet matches the model, so the RTL timeline is shown by the neighbor link's unit tests only (known issue 9).
3. **Ownership at the edge (review row V2) not in the RTL.** The model
   applies the rule of section 4.6 in the seed test. The map store keeps
   one halo code per frame and side, the halo status record of the unit
   interfaces' section 4.3 lets a later code replace an earlier one where
   section 5.3 keeps the early, final and sent codes apart, and the core
   has no input for the codes. A board whose halo is incomplete in one
   direction can therefore seed a cluster that its neighbor also seeds,
   or neither (the V2 top-level cases differ at frames 2734 and 2746).
4. **Frame count wrap.** The count wraps at 15 x 2^20 (row P3, run
   record 2026-12-22-timeline-frame-wrap). The top-level case reaches the
   wrap only by shifting the stimulus's header and superframe grids,
   because from a sync at frame 8 the count needs 503 ms. The step of the
   link board time across the wrap is seen by no case, because the link
   side runs its time on while the core derives it again.
5. **One hit of a tower in a frame.** The map writers remember only the
   last kept frame of each tower, so a second hit of frame *N* that
   arrives after a hit of another frame of the same tower replaces the
   first (three specification tests of the map store and
   `test_one_hit_rule_out_of_frame_order`, strict expected failures).
   The relay applies the rule exactly, so the two boards can then hold
   different hits of that tower (row V6). An exact record per tower and
   frame would cost about 2,000 LUT positions.
6. **Readout, histograms and scope.** The readout (4,698 LUT positions and 1,814 flip-flops against 1,500 and 1,000) and the monitor (3,906 and 1,620 against 2,400 and 1,800) miss their rows and reach 128.62 to 131.65 and 137.53 to 144.57 MHz against 167 (run record 2026-12-22-ooc-readout-monitor). They are wired at the top level, but the testbench drives the PHY pins idle, so no top-level case reads an event, a histogram or the scope. The readout takes a two-flop copy of `busy_out`, so an event's busy flag lags the pin by two core cycles, which the model does not have. The specification
   contradicts itself on an `rgmii_tx` reset (section 9.3.2 frees the head
   event, sections 8.6 and 9.1 send it again; the RTL sends it again).
   The readout takes its settings only while `config_update` is high,
   where section 10 says they act at once. Two rules are the RTL's own:
   an accept more than 240 frames old or 64 ahead of the board frame
   starts at once with the incomplete flag and no records, and scope
   trigger mode 3 acts as mode 0. A full queue of 16 event lengths drops
   and counts an event, a case that section 9.3.2 does not list. The
   model has no readout, so no event is compared with it.
7. **Clustered late share.** The bit-exact model gives a late share of
   1.3e-4 for Poisson arrivals at a send window of 28 and 3.2e-3 with
   three-hit showers on one link (run record 2026-12-21-model-rate-study).
   The long Verilator run that R1 asks for has not been made.
8. **Out-of-context timing.** Against a third above each clock (167 MHz
   for the core clock, 200 MHz for the link clocks), seeds 1 to 3: the
   core reaches 147.73 to 167.17 MHz (barrel) and 147.23 to 148.68 MHz
   (endcap), on the window memory read into the window test and the
   endcap's column selection; the neighbor link 124.60 to 131.37 MHz on
   the core clock and 176.40 to 183.25 MHz on the link clock, on the
   relay's refill decision and the superframe rules; the readout 128.62
   to 131.65 MHz and the monitor 137.53 to 144.57 MHz, with about three
   quarters of each path in routing; the host port's transmit clock
   157.80 to 161.24 MHz. The map store (179.50 to 190.51 MHz), the
   engine (183.28 to 193.42 MHz), the digitizer link and the cluster
   queue meet their targets. The map store's band output to the core
   leaves combinationally from the block RAM output registers and is
   timed by no out-of-context run.
9. **Top-level cases.** Of the 38 design cases of `tests/top/test_top.py`, 32 match the model and 6 are strict expected failures with their causes in `tests/known_misses.py` (run on the tree of this entry, 5 min 50 s on three workers with both Verilator builds): the ownership rule missing in the core (known issue 3, `v2_*`); the close pair of `moderate_rate_drift` (known issue 15); `reset_link_right`, where the reset cuts the records of superframe 551 and the map store keeps the early halo codes of frames 2720 to 2724 where the model reads the missing final codes as 3 (known issue 3, inferred from the RTL and the model, not traced); and the `rgmii_rx` and `rgmii_tx` domains, which the model lacks. The send bit of a superframe depends on the phase of the link clock against board time (specification section 4.3). The model takes that phase from the stimulus, the board time of each count and the reference edges lost before a relock; no case loses a number of edges that is not a multiple of five, so the last part is not exercised. The halo locks at frame 2720, so the edge cases run to about 90 us. V1 is covered at the top level with three lane phases per side; the wrong-offset sweep is in the unit tests. The bench still accepts the floor or the ceiling of a superframe's send time, although the model now gives the exact bit.
10. **Model checking size.** The message model has one writer and the
    pipeline model one RAM, because two links did not finish in five
    minutes (run record 2026-12-21-model-check).
11. **Release items not run.** Place and route without the allow-fail
    option, line coverage, the gate-level smoke test, the four-state run
    of the endcap image and of clock loss, and the long rate runs.
    nextpnr-ecp5 0.11 reports no hold analysis, so a hold check needs a
    tool of the project's own.
12. **Repeated code.** The six seeded Murphi faults in
    `tests/cases/murphi/` are whole copies of the two models with one
    rule changed. The four-state run builds its Icarus bench with its own
    copy of the content-hashed build step of `tests/top/run_case.py`. The
    digitizer link's old-against-new bench keeps a generated copy of the
    earlier link logic (`digitizer_link_previous.v`, from
    `make_previous.sh`). The neighbor link's quotient table has the shape
    of one in the digitizer receiver.
13. **Delay stepper faults.** The `busy` output of `rtl/link/lane_delay.v`
    drives nothing in the receiver, and a request lost while idle is made
    again by the idle loop, so faults in either leave the link working.
    Only the stepper's own testbench (`tb_lane_delay.v`) catches them.
    The receiver's assumptions that counter events come only in slot
    phase 3 and that `align_ok` changes only while aligning are checked
    in simulation, not in the synthesized design.
14. **Window setting copies in the core.** The core keeps register
    copies of `WINDOW` for its strips and engines, which settle within 24
    cycles after a load. They rely on the configuration bus staying
    static outside a load, which falls inside the flush clear.
15. **Core faults found by the specification tests.** In the endcap the
    core puts the higher position of two seeds of one engine on port
    b = 0, where the unit interfaces give it the lower, so drops at the
    drain deadline can differ from the model. The answer for a seed of
    the first frame after reset, whose frame *N* - 1 was never
    delivered, holds unknown bits in simulation where zeros are due. When
    a position has two hits closer than the input rule allows across a
    frame edge, the core compares only boundary hits, where section 6.4
    and the model compare the frame *N* + 1 hit with every frame-*N*
    boundary hit in the window (about 6,600 LUT positions to match); the
    top-level case `moderate_rate_drift` seeds tower 231 in frame 1366
    for this reason. Thirteen specification tests of the core are strict
    expected failures for the first two causes.
16. **Windows around a jump or a core reset.** The window of a seed
    whose band is followed by a jump of the band count can be read from
    entries of the new count, and a core reset lets the descriptors of
    the two bands before its edge reach the engines, which the same
    reset empties (review rows F3 and F4). When the band stream has gaps,
    the seed test uses a row of frame *N* +- 1 only where the matching
    frame-*N* row is present, a rule that the unit interfaces do not
    state. These affect only frames that a flush sends as flush words.
17. **Engine.** The engine reads only the unused bank row of the row
    map, so an answer with the rows above and below exchanged is not
    caught (`test_checks_catch_swapped_row_map[pair0]`, a strict expected
    failure). Its check of the capture count compares the count modulo
    256. `window_seed` leaves the engine from distributed RAM without a
    register, a path into the core that no out-of-context run times. The
    queue depth of 14 rests on at most eight seeds per frame, which the
    RTL does not check. The MULT18X18D instances are simulated only on
    the project's own model (`sim/primitives/MULT18X18D.v`).
18. **Open carry chain ends.** The energy compares rely on
    `scripts/open_carry_ends.py` and on nextpnr leaving a carry chain's
    first carry input unrouted, where the first half never reads it.
    `flow/synth.sh` proves every changed chain on both CCU2C models and
    fails the build when one differs (1,484 chains in 233 shapes in the barrel and 1,498 in 230 in the endcap at 28937bc). The proofs cover the
    logic; simulations of the design use the plain RTL, so the chain
    forms are checked only by the proofs and the routed design's timing,
    never in hardware.
19. **Full-size routing and timing.** Neither image routes. The complete images exceed the device (known issue 1) and were not placed. A trial on the netlists of 84482ec, with the reworked map store, core and engines but the earlier neighbor links tied off and without the readout and monitor (66,728 and 68,778 LUT positions), ran nextpnr directly with the options of `flow/pnr.sh`, which stops at the fit check: router2 brought the overuse from about 54,000 to 5,764 wires after 104 iterations (endcap seed 1) and 6,844 after 95 (barrel seed 2), still falling, against 35,000 to 52,000 at 87 to 92 % fill before; after placement the core clock was estimated at 70.19 and 62.47 MHz against 125 and the link clocks at 91.65 to 109.05 MHz against 150 (run record 2026-12-22-full-chip-reworks). Earlier attempts at the placement and routing settings are in run records 2026-12-21-full-pnr-barrel and 2026-12-22-full-pnr-barrel. No routed clock, crossing or hold figure and no bitstream exists.
20. **Link configuration copies.** The link copies of the send window
    and pin offset rely on the configuration load ending three link
    cycles before `config_update` falls, which nothing checks. No latency
    from a core reset to the pins is specified.
21. **Neighbor link.** Discards past their deadline are counted right
    after the composition of *q*, not at *q* + 1. The queue refill drops
    at most one expired entry per cycle, so a burst of more than about 17
    expired entries in one superframe leaves too few entries for the
    composition; no test covers it. Queue heads are checked for expiry
    only after a composition. The codes cross into the link domain as a
    held value sampled 21 link cycles after their load, covered by a
    testbench assertion only. The all-3 rule needs the link status
    records within 17 core cycles, not checked against the digitizer
    link. The frame and halo row tables are cleared for about 62 cycles
    after a reset or a jump, inside the flush. A correct training pattern
    at a shifted offset inside the receiver window locks by design.
    `HALO_DOUBLE_HIT` is counted in the link but has no read path in the
    register bank.
22. **Map store.** The status tables are 64 frames deep and the one-hit
    tracker exact only while the map read lags the board frame by fewer
    than 64 frames. The endcap writers hold their eight seed thresholds in
    a small RAM that follows the static bus, a copy that the unit
    interfaces' section 2 does not allow. The map store's counters reset
    on a core reset, where the interface document keeps counters through
    domain resets. The DP16KD branch of `map_ram.v` is synthesized, not
    simulated.
23. **Host port.** The host part packs out of context to 5,548 LUT
    positions and 2,656 flip-flops against 3,000 and 2,500 (run record
    2026-12-22-ooc-host-port). The top-level testbench drives the PHY pins
    idle and writes registers through the register bank's preset file and
    write port, so no top-level case sends a frame or writes the
    configuration over UDP, and the domain reset cases of `rgmii_rx` and
    `rgmii_tx` alone stay strict expected failures because the model has
    no such domains. A frame is stored in the receive buffer whole, FCS
    and padding included, and an ARP request that finds no room is
    dropped without a count. The MDIO tristate driver is left to nextpnr
    as a `$_TBUF_` at the top-level port, which only the pack step has
    taken so far.
24. **Digitizer links and cluster queue.** The relock count's Gray output
    now wraps after 256 relocks, a change at the port that no test
    reaches. The record FIFO's full state is reached by no test, and the
    queue's change was compared with its testbench's model output only.
25. **Test time.** On the tree that spreads the tests over the workers (the commit after e209cc7), `make test` took 10 min 39 s beside a synthesis of both images (other suites 9 min 36 s on eight workers, top-level cases 2 min 22 s with their Verilator builds cached, 7 min 39 s without). The digitizer link's old-against-new bench (about 160 s a seed) and the neighbor link's lock tests (up to 89 s each) are now the longest tests. A synthesis of both images takes about 24 minutes, 499 s of each in Yosys's `memory_libmap` over 411 memories, so it sets the length of CI, above the twenty minutes aimed at.
