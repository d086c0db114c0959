# corrientes-l1t

Two FPGA images, barrel and endcap, of a Level-1 delayed-cluster
calorimeter trigger board, built from one Verilog source for the
LFE5U-85F-8BG381. Each image clusters a tile of 256 towers every 32 ns
frame from eight digitizer links and two neighbor links, and sends at
most one delayed-cluster candidate per frame on a four-pair trigger link
exactly 1,000 ns after the frame closes at the digitizer pins. The
images share their pins, and their RTL differs only in the core region
(barrel 16 x 16, endcap 8 x 32). Their placement is not yet constrained
to a shared shell floorplan (known issue 27).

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
for the digitizer link and host port tests, which spread test by test.
The neighbor link tests are four files that share
one bench build under a lock. At 385de02 `make test` passed: 647 passed
and 5 strict expected failures in the other suites, 53 passed at the top
level, each expected failure listed in `tests/known_misses.py` or marked
in its test file with its cause. Other targets are listed below.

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

Figures below come from tree 3aff536 (the RTL of b078469, run record
2026-12-24-transmit-reset-at-fcs) unless a run record or another commit is named.
"Met" means run and passed, "open" means not met or not built.

| Item | State | Figure or reason |
|---|---|---|
| Specification, interface, unit and review documents | met | `doc/`, parsed by `make check-docs` |
| Bit-exact model and its tests | met | 244 pass, none listed as a miss; the model sends and receives the neighbor protocol of the specification's section 4, applies the ownership rule of 4.6 and has every clock domain's reset |
| Murphi models | met | map store and the edge exchange of section 4; `make model` and its eleven seeded faults passed at 39a34a4 (run record 2026-12-23-model-check) |
| Pin, bank and clock plan | met | skeleton placed, routed and packed on seeds 1 to 4 (`flow/skeleton.sh`) |
| Units built | met | eight digitizer links with one shared header timing unit, two neighbor links on the protocol of section 4, 72 map RAMs with per-hit fields and halo codes, ten kept-hit tables, core with the boundary-hit seed test, the ownership rule and window memories for both images, eight engines with twelve multipliers each, queue, retimer, trigger link, commands, flush, busy, host port with the register protocol, readout, time histograms and scope |
| Host port and register protocol | met | 133 unit cases through an RGMII PHY model, 110 of them sweeps of a transmit reset across the end of a reply or event and two of an address change across a received frame; the top-level reset and host cases send their requests over UDP, two of them with `COMMAND` bit 12 writes (known issue 23) |
| Readout, histograms and scope | open | built and wired at the top level, 21 and 7 unit cases pass, three of the readout's with the cluster queue; no top-level case reads an event or a histogram, and both units miss their rows, the readout also 167 MHz (known issue 6) |
| Lint of the whole design, both images | met | `make lint-top` |
| Clock crossings listed and synchronized | met | 112 groups in each synthesized image at 3aff536, each in `constraints/crossings.tsv`, and every `sync` or `gray` first stage fed by one register of the other clock (`make crossings`, run records 2026-12-24-link-search-and-clear, 2026-12-24-relock-and-shift and 2026-12-24-transmit-reset-at-fcs); no routed crossing delay exists |
| Planted faults caught by the checks | met | 5 of 5 at 3aff536, after row M1 left the table with its deleted line (run records 2026-12-24-command-delay and 2026-12-24-relock-and-shift); 6 of 6 in the first run (run record 2026-12-21-mutation) |
| Top-level testbench against the model | met | every case of `tests/top` passes: 69 design cases, 9 domain reset cases, 2 host cases and 10 bench self-checks, 90 in `.ci/run` at 3aff536 (run records 2026-12-24-transmit-reset-at-fcs, 2026-12-24-relock-and-shift, 2026-12-24-relay-tree-checks, 2026-12-24-relay-pass, 2026-12-24-final-tree-checks, 2026-12-24-frame-clock-at-load, 2026-12-24-link-search-and-clear, 2026-12-24-model-load, 2026-12-24-map-kept-hits, 2026-12-24-trigger-handover and 2026-12-24-search-core-reset, known issues 9 and 32) |
| Resets of each domain alone | met | specification section 8.6 and `tests/top/test_resets.py` (run record 2026-12-23-domain-resets, known issues 26 and 33) |
| Out-of-context timing, a third above each clock | open | met by the engine, the monitor, the cluster queue, the trigger link, one digitizer link and the host port (seeds 1 to 4 at b078469); not met by the core, the map store, the neighbor links, the eight digitizer links together and the readout (known issue 8) |
| Unit allocations of the specification's section 15 | open | every unit is over its LUT row (known issue 1) |
| Fit of the full image | open, three attempts | `flow/fit.sh` fails on both images: barrel 85,249 LUT positions (101.9 % of the device), 59,727 flip-flops, 165 block RAMs, 96 multipliers; endcap 89,596 (107.1 %), 58,559, 161, 96 (tree 3aff536, run record 2026-12-24-transmit-reset-at-fcs); a listed miss of the fit gate in CI |
| Full-size place and route | open | the complete images were not placed, because both exceed the device (known issue 19) |
| Floorplan and frozen shell placement | open, not built | pins are frozen (pin table, LPF, `make check-pins`); no shell or core region, group constraint or shell placement check exists, and each image is placed freely (known issue 27) |
| Timing budget of every external interface | open | the RGMII receive budget leaves the clock insertion delay to the IDDRX1F cells unmeasured, so its hold margin is not closed (known issue 28) |
| Halo timeline, ownership at the edge | met | the top-level edge, ownership and relay-late cases match the model (known issues 2 and 3) |
| Four-state run in Icarus | met | 3 passed at 3aff536 (`make fourstate`, 3 min 42 s, run record 2026-12-24-transmit-reset-at-fcs) |
| Long rate runs in Verilator, coverage, gate-level run, hold check | open | not run |

Out-of-context figures per unit are in the run records
`runs/2026-12-23-ooc-*.md`, `runs/2026-12-23-domain-resets.md` and, for
units not reworked since, `runs/2026-12-22-ooc-*.md`.

## Known issues

1. **Resource bar and unit allocations.** Neither image fits the bar of
   62,000 LUT positions, nor now the device: barrel 85,249 (101.9 % of
   the device) and endcap 89,596 (107.1 %), with 59,727 and 58,559
   flip-flops and 165 and 161 block RAMs within the bar (tree 3aff536,
   run record 2026-12-24-transmit-reset-at-fcs). At 1a9d6b6, before the
   kept-hit tables, the loss notes and the relay queue pass, they were
   83,458 and 87,713 (run record 2026-12-23-full-chip-area). This is the third pass at the bar (live
   configuration, the unit reworks of run record
   2026-12-22-full-chip-reworks, and this area pass), and each attacked
   the units that the reports showed, so the bar stays missed with this
   figure. The hierarchical synthesis of the endcap at 1a9d6b6 against
   the rows of the specification's section 15.1 (counts before packing):

   | Unit | LUT positions | Row | Flip-flops | Row |
   |---|---|---|---|---|
   | Digitizer links (8) and shared timing | 8,419 | 7,600 | 6,892 | 7,600 |
   | Neighbor links (2) | 8,812 | 3,600 | 4,498 | 3,000 |
   | Map store | 4,726 | 4,500 | 3,566 | 3,500 |
   | Core | 39,103 | 26,500 | 22,031 | 24,000 |
   | Engines (8) | 10,713 | 7,200 | 8,112 | 8,800 |
   | Queue, retimer, trigger link | 3,939 | 3,000 | 3,668 | 3,000 |
   | Histograms and scope | 2,885 | 2,400 | 1,839 | 1,800 |
   | Host part, readout | 9,680 | 5,000 | 5,320 | 4,500 |
   | Timeline, clocks, top level | 1,831 | 1,200 | 3,973 | 2,000 |

   The core, the neighbor links and the host part with the readout take
   57,595 of the 61,800 of the allocation, so the bar cannot be reached
   while they stand. The core's window memories take 8,064 positions in
   the endcap and 10,752 in the barrel as distributed RAM, and the rest
   of its window path about twice its estimate (specification 15.5).
   Five attempts at the core's size have missed its row, so its figure
   stands with that cause. Not built: under the input rule at most one
   hit of a position lies in a seed's window, and the seed test already
   knows, for each neighbor, whether its boundary hit of the other frame
   is in the window, so a window read could take one entry per position
   instead of one per frame copy. That removes the frame choice and half
   of the window tests (about 4,500 positions in the barrel, from the
   counts of section 15.5), and halves the memories as well (about 4,000 in the
   endcap) if a seed's reads come within 16 cycles of the write. Each
   engine is 1,360 positions against 900 (run record
   2026-12-23-ooc-engine-area): the operand choice (207), the two sums of
   nine operands (326), the cut-set choice (144) and the queue and record
   RAMs (164) alone come to about 840. The neighbor links are 2.4 times
   their row with no field narrowed and nothing shared between
   directions. The eight digitizer links share one header timing unit,
   and with the left board time link the row is about 820 positions over
   in this synthesis (220 out of context). The cluster queue needs 23
   block RAMs against 16, and the histograms and scope use 28 of their 36.
   The register bank reads its 48 counter words through registered
   enables and an AND-OR (1,132 LUT4); less needs the counters kept in
   RAMs by the units that count them.
2. **Halo timeline in the RTL.** The model meets the halo timeline of
   the specification's section 11 at `MAP_READ` 67 to 72, and the
   top-level edge cases (`r2_*`, `r3_*`, `r4_*`, `v2_*`,
   `window_end_burst_*`) match it at the pins, as do the neighbor link's
   unit tests.
3. **Ownership at the edge.** The map store keeps the early, sent and
   final halo codes apart and gives the core its codes with every band,
   and the core applies the rule of section 4.6 (run record
   2026-12-23-ooc-core-ownership). The `v2_*` cases match the model in
   every trigger word. The core's decisions were compared with the model
   through the trigger words and the unit benches, not one by one. The
   final halo table's last-read clear can be lost when a status read
   starts inside a run of five final records, and an early record that
   arrives after its frame's last code read stays in its slot until it
   is overwritten, which happens only with `MAP_READ` outside its range.
   The codes are gated by `band_valid`, so a valid band that does not
   follow its frame, which only a jump of the count gives, takes codes
   of flushed frames.
4. **Frame count wrap.** The count wraps at 15 x 2^20 (row P3, run
   record 2026-12-22-timeline-frame-wrap). The top-level case reaches the
   wrap only by shifting the stimulus's header and superframe grids,
   because from a sync at frame 8 the count needs 503 ms. The step of the
   link board time across the wrap is seen by no case, because the link
   side runs its time on while the core derives it again.
5. **One hit of a tower in a frame.** Each map writer checks the rule
   of specification section 3.6 against its own table of kept hits in
   one block RAM, so a second hit of a tower and frame is dropped in any
   arrival order, as in the relay (`v6_second_hit_reordered` at the top
   level and the map store's unit tests, row V6). Packed out of context
   the tables add 385 LUT positions, 73 flip-flops and 10 block RAMs to
   the barrel map store and 337, 73 and 10 to the endcap one
   (specification section 15.4), and the map store's row now holds 82
   block RAMs, eight of them from the core row. The endcap map store
   reached 150.29 to 163.29 MHz on seeds 1 to 5 before the tables and
   145.60 to 154.32 MHz after, in every run on a write path of the halo
   code tables, none through the new logic (known issue 22). The check
   relies on two live hits at one address belonging to one frame, which
   holds while the live span stays below 128 frames. The table is read
   from the record port, a route from the link FIFOs that no
   out-of-context run times. In the complete design the neighbor links
   drop a second halo hit before the map store, so the two halo writers'
   tables act only in the unit benches.
6. **Readout, histograms and scope.** The readout (4,871 LUT positions
   and 1,995 flip-flops out of context against its estimate of 1,500 and
   1,000) misses its share of the row and reaches 143.62 to 152.77 MHz
   against 167, three quarters of its paths in routing (run records
   2026-12-23-ooc-host-readout-area and 2026-12-24-readout-history-loss). The monitor packs to 2,895 LUT
   positions and 1,671 flip-flops against 2,400 and 1,800 and reaches
   176.09 to 177.97 MHz (run record 2026-12-23-ooc-monitor-queue-area);
   its scope select (462 LUT4) and its distributed RAM queues (518
   positions) hold the gap. A register read now costs every monitor array
   one three-cycle record slot. The top-level bench sends register
   requests over UDP, and `test_command_reset_tx_cut[events]` receives
   events and compares their payloads with the model's, but no case reads
   a histogram or the scope. The readout takes a two-flop copy of `busy_out`, so an
   event's busy flag lags the pin by two core cycles, which the model
   does not have. Scope trigger mode 3 acts as mode 0, a rule that is
   the RTL's own. A full queue of 16 event lengths drops and counts an
   event, a case that section 9.3.2 does not list. The cluster history's
   loss notes count a refused record of neither window frame against the
   older one, so a refused stray record, which only a load of the frame
   count brings, leaves its own event unflagged. The loss notes add 164
   LUT positions and 92 flip-flops out of context to the readout and the
   cluster queue (run record 2026-12-24-readout-history-loss), which the
   fit of the images does not yet include. Added to the barrel's 83,458
   they come to about 83,620 of the device's 83,640. A write of a readout register holds
   further network, readout and `COMMAND` writes for 16 control cycles.
   The model's event times are approximate: it starts a `COMMAND` reset
   when the request ends, about 1.16 us before the design does, so the
   events case compares events by content only.
7. **Clustered late share.** The bit-exact model gives a late share of
   1.3e-4 for Poisson arrivals at a send window of 28 and 3.2e-3 with
   three-hit showers on one link (run record 2026-12-21-model-rate-study).
   The long Verilator run that R1 asks for has not been made.
8. **Out-of-context timing.** Against a third above each clock (167 MHz
   for the core clock, 200 MHz for the link clocks), seeds 1 to 3: the
   core reaches 142.84 to 163.00 MHz (barrel) and 143.29 to 151.31 MHz
   (endcap), on the window memory read into the window test and the edge
   compares; the map store 145.60 to 154.32 MHz (endcap, seeds 1 to 5)
   on the write paths of its halo code tables (run record
   2026-12-24-map-kept-hits); the neighbor link 123.29 to 127.75 MHz on the core clock and
   171.82 to 187.83 MHz on the link clock, on the relay's cache inputs
   and the receiver's superframe rules and end registers (run record
   2026-12-24-relock-and-shift); the eight digitizer links in one netlist
   186.19 to 196.35 MHz on the link clock, on the shared search signals
   (one link alone 207.00 to 220.12); the readout 143.62 to 152.77 MHz (run record
   2026-12-24-readout-history-loss);
   the host port's `rgmii_rx` 156.96 to 178.79 MHz at a16a558 on seeds 1
   to 4, on its IPv4 address compares. At b078469, with each compared byte
   chosen a cycle ahead and the pointer decodes staged, the host port
   meets every target on seeds 1 to 4 (`rgmii_rx` 180.08 to 186.78 MHz,
   `rgmii_tx` 184.16 to 195.62 MHz, core 169.72 to 176.96 MHz, run record
   2026-12-24-transmit-reset-at-fcs). The out-of-context scripts read
   their sources with `read_verilog` and do not run the several-drivers
   check of `flow/synth.sh`, so a netlist that full-chip synthesis
   rejects can pass them, as the first staged decode did.
   The engine (184.57 to 189.29 MHz), the monitor, the cluster queue
   (174.98 to 181.72 MHz) and the trigger link meet their targets. The
   map store's band output to the core leaves combinationally from the
   block RAM output registers and is timed by no out-of-context run. The
   run records of 2026-12-23 hold the other figures.
9. **Top-level cases.** Every case of `tests/top` matches the model, `DOUBLE_HIT` and `HALO_DOUBLE_HIT` included: 57
   design cases of `test_top.py`, seven cases of `test_resets.py`, two
   host cases of `test_host.py` and the nine bench self-checks (run
   records 2026-12-24-relay-defects, 2026-12-24-frame-clock-at-load,
   2026-12-24-host-clear-arp, 2026-12-24-link-search-and-clear,
   2026-12-24-model-load, 2026-12-24-map-kept-hits,
   2026-12-24-trigger-handover and 2026-12-24-search-core-reset).
   Every rising edge of `trig_clk` must start a whole 16'hFF00. The send
   bit of a superframe depends on the phase of the link clock against board time
   (specification section 4.3); no case loses a number of reference
   edges that is not a multiple of five, so that part of the model is not
   exercised. The halo locks at frame 2720, so the edge cases run to
   about 90 us, and the cases with a load after the lock to 100 us. The bench still accepts the floor or the ceiling of a
   superframe's send time, although the model gives the exact bit. Not
   checked: whether the receiver window holds a superframe up to three
   bits early when the two boards' link clocks sit at different
   phases.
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
    old-against-new benches keep generated copies of earlier units: the
    digitizer link logic of e209cc7 (`digitizer_link_previous.v`, from
    `make_previous.sh`) and the engine of e209cc7
    (`tests/unit/engine/engine_previous.v`). The neighbor link's quotient
    table has the shape of one in the digitizer receiver, and the
    transmitter's header-word case that of `host_protocol`'s.
    `config_loader` keeps its own copy of the register bank's default
    function, for the loads that meet a `CONFIG_CLEAR`.
13. **Delay stepper faults.** The `busy` output of `rtl/link/lane_delay.v`
    drives nothing in the receiver. The receiver's check that no delay
    move overlaps a header window now catches both planted stepper
    faults in the receiver bench. This check and the receiver's
    assumptions that counter events come only in slot phase 3 and that
    `align_ok` changes only while aligning run in simulation only.
14. **Window setting copies in the core.** The core keeps register
    copies of `WINDOW` for its strips and engines. They load in parallel
    one cycle after the bus and rely on it staying static outside a
    load, which falls inside the flush clear.
15. **Close pairs of one tower.** Two hits of one tower closer than
    the input rule allows across a frame edge are compared only as
    boundary hits: a hit meets the other frame only as its position's
    boundary hit (specification sections 6.3 and 6.4). The own-position
    compare would cost about 1,280 LUT positions and the exact test about
    6,640. Both boards compare the same boundary records, so ownership
    stays exact.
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
    RTL does not check. The quotient keeps 11 bits and relies on the
    specification's time range, and the old-against-new bench draws
    relative times only from -192 to 191. The late compare negates the
    static threshold through a chain from the configuration port, which
    no out-of-context run times. The MULT18X18D instances are simulated
    only on the project's own model (`sim/primitives/MULT18X18D.v`).
18. **Open carry chain ends.** The energy compares rely on
    `scripts/open_carry_ends.py` and on nextpnr leaving a carry chain's
    first carry input unrouted, where the first half never reads it.
    `flow/synth.sh` proves every changed chain on both CCU2C models and
    fails the build when one differs (1,484 chains in 233 shapes in the barrel and 1,498 in 230 in the endcap at 28937bc). The proofs cover the
    logic; simulations of the design use the plain RTL, so the chain
    forms are checked only by the proofs and the routed design's timing,
    never in hardware.
19. **Full-size routing and timing.** Neither image routes. The
    complete images were not placed: both exceed the device at 3aff536
    (known issue 1). A trial on the
    netlists of 84482ec, with the reworked map store, core and engines
    but the earlier neighbor links tied off and without the readout and
    monitor (66,728 and 68,778 LUT positions), ran nextpnr directly with
    the options of `flow/pnr.sh`, which stops at the fit check: router2
    brought the overuse from about 54,000 to 5,764 wires after 104
    iterations (endcap seed 1) and 6,844 after 95 (barrel seed 2), still
    falling; after placement the core clock was estimated at 70.19 and
    62.47 MHz against 125 (run record 2026-12-22-full-chip-reworks). No
    routed clock, crossing or hold figure and no bitstream exists.
20. **Link configuration copies.** The link copies of the send window
    and pin offset rely on the configuration load ending three link
    cycles before `config_update` falls, which nothing checks. The
    digitizer link bench keeps `SEND_WINDOW` and `PIN_OFFSET` fixed
    within a run, so a change of either is never compared, and a send
    window of 0 lies outside the proof of the lock-frame validity rule.
21. **Neighbor link.** Discards past their deadline are counted two to
    four cycles after the composition of *q*, not at *q* + 1. The queue
    refill passes expired entries eight a cycle, and the specification's
    bound of 15 cycles for a full queue is worked out by hand in section
    15.3, not checked by a proof. The largest burst that the cases reach
    is 31 entries expiring at one composition (`relay_expiring_mass`, run
    record 2026-12-24-relay-pass). Queue heads are checked
    for expiry only after a composition. The codes cross into the link
    domain as a held value sampled 21 link cycles after their load,
    covered by a testbench assertion only. The all-3 rule needs the link
    status records within 17 core cycles, not checked against the
    digitizer link. The relay's frame table is held during a reset or a
    flush. It walks about eight entries when a flush ends, which relies on
    every load of the count or the configuration falling inside a flush,
    and the whole table in about 62 cycles after a reset alone. The halo
    row table is cleared for about 62 cycles after a reset or a jump,
    inside the flush. A correct training pattern at a shifted offset
    inside the receiver window locks by design. `HALO_DOUBLE_HIT` is
    counted in the link, and the map store's own halo counts are not read. The
    relay drops status records of frames below the first normal frame
    after a load, a compare on its core-clock input path, which already
    misses its target. The sender restarts its whitening seed when the
    superframe number moves past send cycle 8 after a load, and sends a
    superframe whose seed does not match its number as zeros.
    Specification section 8.3 says an unsynchronized sender sends code 3,
    where section 4.2 says it sends zeros; the RTL and the model send
    zeros.
22. **Map store.** The status tables are 64 frames deep and exact only
    while the map read lags the board frame by fewer than 64 frames. The
    endcap writers hold their eight seed thresholds in a small RAM that
    follows the static bus, a copy that the unit interfaces' section 2
    does not allow. The map store's counters reset on a core reset, where
    the interface document keeps counters through domain resets. The DP16KD branch of `map_ram.v` is synthesized, not
    simulated. With the ownership codes and the kept-hit tables the map
    store packs out of context to 5,216 LUT positions and 3,575
    flip-flops in the endcap against 4,500 and 3,500, and reaches 145.60
    to 154.32 MHz against 167 on seeds 1 to 5, in every run on the write
    paths of the halo code tables, which reached 150.29 to 163.29 MHz
    before the kept-hit tables (run record 2026-12-24-map-kept-hits). The
    code tables take 16 `DPR16X4` and 50 carry cells of constant chains.
23. **Host port.** The host part packs out of context to 5,512 LUT
    positions and 2,659 flip-flops against 3,000 and 2,500 with the
    receiver's reset gating (run record 2026-12-23-domain-resets). The
    top-level bench sends register requests over UDP through its PHY
    model in the reset cases, but the configuration of every case is
    still written through the register bank's preset file and write
    port. A frame is stored in the receive buffer whole, FCS and padding
    included, and an ARP request that finds no room is dropped without a
    count. The MDIO tristate driver is left to nextpnr as a `$_TBUF_` at
    the top-level port, which only the pack step has taken so far. The
    model has no queue in front of the protocol engine and reads the
    counters when the request frame ends, where the design reads them
    about 1 us later, so `FRAME_COUNT` is not compared. The model also
    makes a register write when its request arrives, so an answer that
    depends on a write still waiting in the design (an ARP request
    behind a write of `MAC_LOW` while the board is unsynchronized) is
    checked only in the unit bench. The receiver compares each byte of
    the destination MAC and IP addresses with the network copy current
    at that byte, so a write that reaches the `rgmii_rx` domain while a
    frame's addresses arrive checks that frame partly against the new
    values, where section 9.1 keeps the old ones for a frame already
    started; no test covers it. A control reset during a
    `CONFIG_CLEAR` walk drops the reply and the counter clear and resets
    of the same `COMMAND` word, while the walk and the control-domain
    defaults complete. While the board is unsynchronized a configuration
    write waits for a load per word, up to 204.8 us for 64 words
    (specification section 10). The `CONFIG_CLEAR` rework added 21 LUT
    positions and 11 flip-flops to the host part out of context on seed
    1 (run record 2026-12-24-host-clear-arp).
24. **Digitizer links and cluster queue.** The relock count's Gray output
    wraps after 256 relocks, a change at the port that no test reaches.
    The record FIFO's full state is reached by no test. The reworked
    queue and monitor were compared with their previous versions on
    random streams in benches that are not part of `make test` (run
    record 2026-12-23-ooc-monitor-queue-area). The retimer store keeps a
    word 63 cycles after its first release cycle, and a queue head's
    body slot is kept from being rewritten while it waits for its grant
    by argument only. Specification section 3.4 keeps the alignment
    when a search's lock header fails only the period count or finds the
    board unsynchronized, but the receiver and the model start a new
    search then. A full search from `LINK_LOST` starts at once when its
    failing header is decided after that header's search event, a path
    that no case reaches, because it needs the digitizers' header grid to
    move by a number of frames that is not a multiple of 20, which the
    model cannot express. The check that every level of the counter clear
    toggle lasts 1.5 cycles of each sampling clock runs in simulation
    only, with ideal clocks.
25. **Test time.** At 385de02 `make test` passed in 7 min 43 s with the
    top-level Verilator builds cached (other suites 647 passed and 5
    strict expected failures in 6 min 46 s on eight workers, top level 53
    passed in 2 min 11 s on three workers); without the cache the
    top-level builds add about 5 minutes. The digitizer link's
    old-against-new bench (about 160 s a seed) is the longest test. A
    synthesis of both images takes about 24 minutes, 520 to 615 s of each
    in Yosys's `memory_libmap` over about 410 memories, so it sets the
    length of CI, above the twenty minutes aimed at. `.ci/run` on a clean
    checkout of 3aff536 passed in 24 min 25 s on this machine (other
    suites 809 passed and 1 strict expected failure in 7 min 46 s, top
    level 90 cases in 16 min 48 s with its builds, beside the synthesis;
    run record 2026-12-24-transmit-reset-at-fcs).
26. **Domain resets.** The specification's section 8.6 gives each
    domain's reset alone, and `tests/top/test_resets.py` resets each
    domain in mid-traffic with an access in the first cycle after it
    (run record 2026-12-23-domain-resets). The hand-over of a trigger word
    at a core reset (section 11) is checked with resets at its edge and
    1 ns after it, with and without the two-bit shift, on `core_phase` 0
    and with flush words only (run record 2026-12-24-trigger-handover).
    The probes of run records 2026-12-24-model-load and
    2026-12-24-link-search-and-clear that lost words due 24 to 36 ns after
    a core reset were made before that mend and were not repeated.
    The 86 ns and 48 ns boundaries of a control reset rest on one or two
    runs each. An accept whose word ends within 64 ns after a control
    reset's hold ends can fall on either side, which the specification
    states and the model decides by a fixed rule. While the core is in
    reset the digitizer and halo FIFOs are drained and discarded rather
    than shown full to the links. The monitor has no reset after power-up,
    so its case checks only the power-up order and busy. `busy_out` falls about 40 ns after the
    model's end of a flush and rises at once at a core reset, so a core
    reset that starts 8 to 28 ns after a flush ends keeps busy high, where
    the model drops it between the two (three phases tried, run record
    2026-12-24-search-core-reset), which no case holds. The `CLKDIVF` simulation model now restarts
    on its anchored phase after a reset, which changes every divider in
    simulation; `make test` and the four-state run pass with it, and no
    other effect was looked for.
27. **Floorplan and frozen shell placement.** The requirements ask that
    only the core region differ between the images, with the shell
    placement and pins frozen, and that the hand-off hold the floorplan.
    Only the pins are frozen: both images use one generated LPF, checked
    against the device database by `make check-pins`. The LPF has no
    region or group constraint, `flow/pnr.sh` places each image freely
    with its own seed, no shell cell is constrained and no document holds
    a floorplan, so the shell placement differs between the images. The
    floorplan of the architecture's section 9 is not built because
    neither complete image fits the device with room to place (known
    issues 1 and 19); the shell regions, the core box and a check that
    every shell cell lands in its region come with the first routed
    image.
28. **RGMII receive budget.** The interface document's section 5 gives
    the receive budget with the PHY's internal delay on: 1.5 ns of setup
    and 1.5 ns of hold at the balls. RXD and RX_CTL reach their IDDRX1F
    cells without a delay element, while RXC reaches the cells through
    its PCLK input and the primary clock network. The insertion delay of
    that clock path moves the sampling point later, so the hold margin at
    the cells is 1.5 ns less that delay. The delay is neither measured
    nor derived: nextpnr-ecp5 does not time I/O cells or the clock
    network's insertion, and no routed image exists. If it exceeds 1.5
    ns, every received bit is taken from the next half cycle and the host
    port, which carries all register access and the readout, fails. The
    budget stays open until the delay is bounded and, where it needs one,
    a data-path delay element is added.
29. **Neighbor timing corners against the model.** Three behaviours of
    the neighbor link differ from the model and are reached by no committed
    case. A link clock edge exactly at the sender's start point takes the
    superframe in the model, while the top-level simulation leaves it to
    the next edge, one link cycle later (a probe with a sync shifted by 20
    ns, which flips `core_phase` and keeps the link clock phase). A search
    starts in the design at the first training window that opens 200 ns
    after board time arrives, as the specification's section 4.5 states,
    and in the model at the first that opens 200 ns after the start of
    board superframe *q*, about 40 ns earlier, so the two differ when *q*
    is a training superframe and `PIN_OFFSET` is 15 to 24. At a load while
    synchronized the design forms the whitening seed of a superframe during the one before
    it, so with a kept offset below 4 to 8 bits, depending on the link
    clock phase, it checks the first grid superframe of the new count under
    the old number, where the model uses the new one. Only a load that
    changes the number modulo 2^16 can show it, and `halo_load_renumbered`
    keeps the offset at 17 bits with 25 ns cables. The last two come from
    reading the RTL and the model and were not simulated. Around a load that moves board
    time by other than a multiple of 160 ns, the receiver windows of the
    model are its own choice, and no case compares them with the halo
    locked. The top-level bench reads the counters at `end_ns` behind their
    snapshot handshake, so a count that steps shortly before the end (a
    probe that ended inside a flush, `FLUSH_FRAMES`) reads one less than
    the model.
30. **Command phase.** The command receiver samples each bit through a
    DELAYF held at tap 0 on the core clock edge that starts its ref cycle,
    so a failing word no longer moves the sampling point (run record
    2026-12-24-command-delay). The window of the specification's section
    8.1, a bit that changes 3.5 to 0.5 ns before a `ref_clk` edge at the
    pins, rests on that edge lying 0.05 ns after the `ref_clk` edge, as
    the simulation models place it. On the device it is the core clock's
    delay through the PLL, edge clock and divider less that of the input
    path, which nextpnr-ecp5 does not time, so the window is not checked
    there. The sender's phase at the pins is an assumed figure of the
    interface document's section 5. The correction of section 14, item
    11, which drops the command lane's delay alignment from the
    architecture, has had no review of its own.
31. **Model differences found by probes.** With `PIN_OFFSET` 38 and
    `link_left` held to 900 ns, header 1 reaches the pins at 792 ns, inside
    the reset, and the RTL's digitizer receivers lock before the model's (a
    hit of frame 1340 is written in the RTL and not in the model), so
    `relay_restart_after_load` holds the links to 1,000 ns (run record
    2026-12-24-relay-defects). A load whose start bit lies five ref cycles
    (20 ns) into a frame lost digitizer links 0 and 4 in the RTL
    (`LOSS_COUNT` 1) while the model kept every link. The specification's
    section 8.4 keeps the lock only for a move of less than 20 ns, so the
    outcome at 20 ns is not stated (run record 2026-12-24-model-load). No
    case of `tests/top` covers either.
32. **Frame clock phase at a load.** The frame clock takes a phase of
    its own at power-up and after a clock loss, and that phase decides
    whether the first new-count word of the next load is sent. The
    top-level comparison reads it from the run and gives it to the model,
    so the cases check the rule of section 8.4 at the phase that the
    bench produces (20 and 24 ns after each 32 ns frame boundary on
    `core_phase` 0 and 1), not a phase the model predicts. After a core
    reset the model follows the grid of the last word sent; where a
    reset keeps from the pins every word of a count that has just been
    loaded, the RTL follows the grid of those words' release strobes and
    the model the earlier one, which no case reaches.
33. **Reset assertion in the core, control and link domains.** These
    domains' resets are still preset asynchronously by their holds
    (specification section 8.6), so at the edge where a reset arrives
    some registers can take it and others not. A reading of the RTL at
    1e5c953 found decisions that such a split leaves inconsistent. None
    can be shown in simulation, which resets every register on one edge,
    and the skew of the reset nets was not measured.
    - `readout.v`: `commit` and the committed counts are separate
      registers with the same reset-gated enable. A split on the `COMMIT`
      cycle leaves the stored-space counts wrong until power-up (busy held
      and every accept dropped) or the event buffer an event short.
    - `record_fifo.v` and `neighbor_halo_fifo.v`: the raw link reset in
      the write accept can move the pointer without its Gray copy or its
      RAM write, so a record is lost or a stale one is read 512 writes
      late.
    - `SEED_DROP` (`cluster_queue.v`) and `ACCEPT_DROPPED` (`readout.v`)
      take the raw core reset into their increments, so a split can tear
      a 32-bit count until `COUNTER_CLEAR`.
    - `monitor.v`: the raw core reset in the `MONITOR_COMMAND` decode can
      run part of one write, a hit clear without the cluster clear.
    - Deterministic, without a split: `FLUSH_COUNT` counts a load that a
      core reset cuts, and an accept in the cycle before a core reset is
      numbered but gives neither an event nor an `ACCEPT_DROPPED` count,
      a case that section 8.6.2 does not cover.

    `COMMAND` bits 8 and 9 come from a control-clock flip-flop on the
    trigger PLL, so they arrive at a fixed phase of the core and control
    clocks. Reference loss, PLL unlock and the link holds arrive at any
    phase. The `rgmii` domains assert their resets on their own clocks
    since b3d39a1. The core keeps the immediate assertion that the core
    reset rules of section 11 rely on, so moving it needs those rules and
    the model changed with it.
