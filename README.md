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
with pytest, numpy and docutils. The test command is

    make test

which parses the documents, checks the pin plan against the device
database and the flow scripts' device options, lints the whole design
for both images and runs every pytest suite (model tests, unit
testbenches, top-level cases against the model, and the tests of the
project's own checks). At commit ad1e139 it ended with 456 passed, 30
strict expected failures and one failure, the frame wrap case, which is
now listed in `tests/known_misses.py` with the other known misses (19
min 19 s on this machine, the top-level cases beside the other suites).
Other
targets are listed below.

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
routing are full-size runs outside CI. An image that does not fit is
reported as a known miss. A run of `.ci/run` on a clean clone with an
empty HOME at commit 05460a2 passed in 18 min 21 s, with both images
fitting and 6 of 6 planted faults caught.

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

Figures below come from commit d14fe4e unless a run record or another
commit is named.
"Met" means run and passed, "open" means not met or not built.

| Item | State | Figure or reason |
|---|---|---|
| Specification, interface, unit and review documents | met | `doc/`, parsed by `make check-docs` |
| Bit-exact model and its tests | met | 128 pass, 19 strict expected failures from the halo timing (known issue 2) |
| Murphi models of the map store | met | run record 2026-12-21-model-check |
| Pin, bank and clock plan | met | skeleton placed, routed and packed on seeds 1 to 4 (`flow/skeleton.sh`) |
| Units written at full size | met | eight digitizer links, two neighbor links, 72 map RAMs, core for both images with window memories, eight engines with 120 multipliers, queue, retimer, trigger link, commands, flush, busy |
| Host port and register protocol | met | RGMII MAC, ARP, ICMP echo, UDP register protocol, MDIO, PHY reset and every register of the map, 17 unit cases through an RGMII PHY model (`make test-host_port`); wired into the top level, where the four clean-cluster cases pass |
| Readout, histograms and scope | open | not built, their ports at the top level held idle (known issue 6) |
| Lint of the whole design, both images | met | `make lint-top` |
| Clock crossings listed and synchronized | met | 54 groups in each synthesized image at 3a1fb28, with the configuration load and its link copies; at d14fe4e 46 groups in the synthesized barrel image, each in `constraints/crossings.tsv` (`make crossings`); delays estimated after placement only, core to link_left (9.28 ns, Gray pointers) and the monitor clock's reset paths above one destination period (run record 2026-12-22-full-pnr-barrel) |
| Planted faults caught by the checks | met | 6 of 6 (run record 2026-12-21-mutation) |
| Top-level testbench against the model | open | 27 of 38 top-level tests match the model at the pins; 11 are strict expected failures (`make test` at ad1e139, with the frame wrap case listed since; known issues 5 and 9) |
| Out-of-context timing, a third above each clock | open | not met by the core (101.70 and 105.51 MHz on seeds 1 and 2 at 85ed112, against 167), the engine (148.26 and 166.58 MHz) and the neighbor link's core clock on seed 1 (160.18 MHz) (known issue 8), and by the host port's RGMII clocks (157.80 to 170.91 MHz, known issue 23) |
| LUT estimates | open | core 32,347 LUT positions and 1,344 DPR16X4 against 24,000, engines 12,874 against 6,400, neighbor links 8,292 against 2,800, digitizer links 9,770 against 7,200 (hierarchical synthesis with live configuration at 4054fcc; known issue 1); host part 5,548 against 3,000 (known issue 23) |
| Fit of the full image | open | above the resource bar of 62,000 LUT positions and 62,000 flip-flops with live configuration, so `flow/fit.sh` fails on both images: barrel 78,583 TRELLIS_COMB, 74,169 flip-flops, 157 block RAMs, 122 multipliers; endcap 82,362 (98.5 %), 71,859 flip-flops, 121 block RAMs (netlists of fe7e2db, run record 2026-12-22-fit-live-config) |
| Full-size place and route | open | `make pnr-full` at 66980c6 places both images on seeds 1 and 2 but routes neither: router2 levels out at 51,558 overused wires in the barrel and 35,302 in the endcap, stopped after about 55 minutes of routing; core clock estimated at 67.88 MHz after placement against 125 (run record 2026-12-22-full-pnr-barrel, known issue 19) |
| Halo timeline, ownership at the edge | open | known issue 2 |
| Four-state run in Icarus | met | no control output X or Z after its reset, barrel image (`make fourstate`, run record 2026-12-21-four-state; run again at 9da87f1, 3 passed) |
| Long rate runs in Verilator, coverage, gate-level run, hold check | open | not run |

Out-of-context figures per unit are in the run records `runs/2026-12-21-ooc-*.md`, `runs/2026-12-21-neighbor-timing.md` and `runs/2026-12-21-window-fetch.md`.

## Known issues

1. **LUT estimates.** Both images fit the device only since the core
   fetches windows from window memories (run record
   2026-12-21-window-fetch): at e4dbee9 the barrel image needs 72,877
   TRELLIS_COMB (87.1 %) and the endcap 76,671 (91.7 %), after the carry
   chain ends were moved into the chains (1,268 fewer in the barrel).
   The fill is what keeps the barrel image from routing (known issue
   19). Four
   well-founded attempts have missed the requirements' 53,500 LUTs: the
   first synthesis, the restructured capture, the unit-by-unit area pass
   and the window fetch. With live configuration the hierarchical
   synthesis needs 81,487 LUT positions and 1,842 DPR16X4 (about 11,000
   positions more) and 92,941 flip-flops, more than the device's 83,640;
   the map store holds 14,536 and the engines 24,720 of them, mostly
   copies of configuration registers. The flat netlists fold the
   configuration to its defaults because nothing writes the register
   bank, so a working host port will undo the fit unless the
   configuration copies shrink.
2. **The halo timeline does not close.** Halo records now enter the core
   domain at fixed cycles that cover the latest arrival (specification
   section 4.5), so design and model agree, but the halo status of frame
   *N* + 1 is written 864 to 964 ns after its close and always misses the
   status read at 872 ns after the close of *N*. Every cluster that
   touches a halo position therefore carries the invalid-touch flag, and
   halo hits relayed in their frame's deadline superframe are dropped as
   map overruns. `MAP_READ` would have to be 88 cycles, against at most
   72 for the release. Nineteen model tests are strict expected failures
   for this reason, and ownership at the edge is not guaranteed.
3. **The neighbor link check is weak.** The CRC-2 passes an idle stream
   at 11 wrong bit offsets, a one-bit slip in a quarter of superframes
   and some count offsets for dozens of superframes (rows P1, P2). In
   the top-level cases the receiver locks at a wrong bit offset on an
   idle stream and writes ghost halo hits from it (five cases).
   `test_quiet_link_alignment` is a strict expected failure.
4. **Frame count wrap.** The count wraps at 15 x 2^20 (row P3, run
   record 2026-12-22-timeline-frame-wrap). The top-level case reaches the
   wrap only by shifting the stimulus's header and superframe grids,
   because from a sync at frame 8 the count needs 503 ms. The step of the
   link board time across the wrap is seen by no case, because the link
   side runs its time on while the core derives it again.
5. **Relay of replaced hits.** A second hit of an edge tower in one frame
   can leave the relay queue holding the replaced one (row P4). The top-level case `test_frame_wrap` fails for this reason, with
   an extra relayed hit in superframe 3,145,729, and is a strict
   expected failure.
6. **Not built.** Readout events with the link hit histories,
   histograms and the scope (specified in sections 9.3 and 13 of the
   specification). The top level holds the event buffer port, the
   monitor port and `readout_high` idle, so a monitor read returns 0
   after the bank's time-out of 32 control cycles and `DOUBLE_HIT`
   reads 0. The top-level testbench still writes registers through the
   register bank's preset file and write port, not through the host
   port (known issue 23).
7. **Clustered late share.** The bit-exact model gives a late share of
   1.3e-4 for Poisson arrivals at a send window of 28 and 3.2e-3 with
   three-hit showers on one link (run record 2026-12-21-model-rate-study).
   The long Verilator run that R1 asks for has not been made.
8. **Out-of-context timing.** The barrel core reaches 101.70 and 105.51
   MHz on seeds 1 and 2 at 85ed112 against 167 MHz (108.54 and 123.20
   at 1886a08). Its worst path now starts at a block RAM window memory,
   whose read data leave 4.10 ns after the clock, and runs through the
   time sum and nearer test; an output register in the block RAM would
   need the request a cycle earlier. The
   engine with twelve products reaches 148.26 and 166.58 MHz, on the
   placement of the quotient multipliers and the queue's jump logic. The
   neighbor link's core clock reaches 160.18 MHz on seed 1 (176.06 and
   166.36 on seeds 2 and 3).
9. **Top-level cases.** Eight of the 27 cases of `tests/top/test_top.py`
   differ from the model and are strict expected failures with their
   causes in `tests/known_misses.py`: the weak neighbor check in five
   (known issue 3); neighbor receiver 1 losing its lock, or invalid_link
   on the first normal frame, after a sync that moves the count inside
   the header window; a word cut at the pins by a core reset, which the
   model does not send and for which no latency from a core reset to the
   pins is specified; and the exact neighbor send bit after a sync off
   the link PLL's 20 ns grid or a PLL relock. In the gap after a load
   the design checks digitizer headers against the old count and the
   model against the new one; they differ only for moves over 20 ns,
   inside the flush. `core_phase` now survives a core reset, and the
   top level delays the trigger shift by exactly the cluster queue's
   three cycles from release to word, so a change of that latency would
   break the shift. Section 3.5 still says that a sync which moves the
   grid costs a full search, which the keep-alignment rule never starts.
10. **Model checking size.** The message model has one writer and the
    pipeline model one RAM, because two links did not finish in five
    minutes (run record 2026-12-21-model-check).
11. **Release items not run.** Place and route on seeds 3 and 4 and
    without the allow-fail option, the endcap image's place and route,
    line coverage, the gate-level smoke test, the four-state run of the
    endcap image and of clock loss, and the long rate runs. nextpnr-ecp5
    0.11 reports no hold analysis, so a hold check needs a tool of the
    project's own.
12. **Repeated code.** The six seeded Murphi faults in
    `tests/cases/murphi/` are whole copies of the two models with one
    rule changed, and the link and halo crossing FIFOs are two versions
    of one design. Both should be generated from, or share, one source.
    The four-state run builds its Icarus bench with its own copy of the
    content-hashed build step of `tests/top/run_case.py`.
13. **Delay stepper faults.** The `busy` output of `rtl/link/lane_delay.v`
    drives nothing in the receiver, and a request lost while idle is made
    again by the idle loop, so faults in either leave the link working.
    Only the stepper's own testbench (`tb_lane_delay.v`) catches them.
    The receiver's assumptions that counter events come only in slot
    phase 3 and that `align_ok` changes only while aligning are checked
    in simulation, not in the synthesized design.
14. **Core outputs while the window changes.** The core's window copies
    settle in a different order from the version before, so its outputs
    differed from that version while `config_update` is high and for
    eight cycles after a window change. `config_update` is high only
    while unsynchronized or flushing, when the outputs are discarded;
    no test covers it.
15. **Block RAMs of the cluster queue.** The cluster queue keeps its
    records in 23 block RAMs, against 8 in the requirements' estimate for
    this unit. The engine's drain bookkeeping is exact only when every
    descriptor's frame equals the capture frame, as the unit interfaces
    require.
16. **Windows around a jump or a core reset.** The window of a seed whose
    band is followed by a jump of the band count within about five bands
    can be read from entries of the new count, and a core reset lets the
    descriptors of the two bands before its edge reach the engines,
    which the same reset empties (review rows F3 and F4). Both affect
    only frames that a flush sends as flush words; no test reads such a
    window.
17. **Block RAMs and multipliers.** The barrel image uses 156 of 208
    block RAMs (64 for window memories) and the engines 120 multipliers
    against 96 estimated. The histograms and scope (36 block RAMs) and
    the host port (10) would leave 6.
18. **Open carry chain ends.** The energy compares rely on
    `scripts/open_carry_ends.py` and on nextpnr leaving a carry chain's
    first carry input unrouted, where the first half never reads it.
    The same script now moves a constant carry in into a first half of
    its own and a carry out that the logic reads onto the sum of a last
    half (634 chains in the barrel), with every changed shape proved on
    both CCU2C models (`scripts/prove_carry_ends.py`, in `make test`).
    The new halves tie their pins high and carry their value in INIT,
    which rests on the two models and on nextpnr keeping INIT[3:0] for
    the generate term. The proofs cover the logic; simulations of the
    design use the plain RTL, so the chain forms are checked only by the
    proofs, a small simulated netlist and the routed design's timing,
    never in hardware. `flow/synth.sh` runs the proof on every chain
    that each synthesis changes and fails the build when one differs, and 308
    chains with a constant carry in and a used last half keep their
    feed cell. The 258 compares whose carry out is read are one CCU2C
    longer and their timing was not measured.
19. **Full-size routing and timing.** Neither image routes. Five attempts
    on the barrel image, each chosen from the reports of the one before,
    have missed it (run records 2026-12-21-full-pnr-barrel and
    2026-12-22-full-pnr-barrel): HeAP with router2 (109,056 overused wires
    at best), the static placer, which leaves a third less wire (45,705),
    the static placer without timing weights (50,346), router2's
    alternative weights, which keep the overuse falling until it levels
    out (36,570 after 34 iterations, the best figure), and the carry chain
    ends moved into the chains, which save 1,268 LUT positions (51,558
    after 18 iterations on the committed flow, seed 2, whose placement
    left more wire than that of the best run). The endcap levels out at
    35,302. The congestion is spread over the whole device, so the limit
    is the fill: 87.1 % of the LUT positions in the barrel, 91.7 % in the
    endcap, against the requirements' estimate of 53,500 LUTs (known issue
    1). After placement nextpnr estimates the core clock at 67.88 MHz
    against 125 and the link clocks at 74.74 and 87.10 against 150 (seed 1
    of the committed flow), and the core to link_left delay, which carries
    the digitizer FIFOs' Gray read pointers, at 9.28 ns against a 6.67 ns
    destination period. No routed clock, crossing or hold figure and no
    bitstream exists.
20. **Resource bar and link configuration copies.** The fit check holds
    each image to 62,000 LUT positions, 62,000 flip-flops and 200 block
    RAMs, which neither image meets (known issue 1, review rows V3 and
    V4). The link copies of the send window and pin offset rely on the
    configuration load ending three link cycles before `config_update`
    falls, which nothing checks. No latency from a core reset to the
    pins is specified (known issue 9).
21. **Neighbor link behind its specification.** The neighbor link RTL
    still sends and receives the earlier superframe format. Of the
    specification's section 4 only the whitening sequence is built and
    tested (`rtl/neighbor/neighbor_whitening.v`). The relay from the
    link receiver's records, per-frame codes in the deadline
    superframe, training lock and search, the check, the ownership
    codes and their tests are not in the RTL, and the neighbor area has
    not been measured against the new protocol.
22. **Core over its allocation.** The endcap core packs to 44,867 LUT
    positions out of context, 18,367 over its row of 26,500 (run record
    2026-12-22-ooc-core-rework). It still compares seed thresholds and
    takes 28-bit band entries, because the boundary-hit seed test and the
    ports of the unit interfaces' band entry and window answer are not
    built.

23. **Host port.** The host part packs out of context to 5,548 LUT
    positions and 2,656 flip-flops against 3,000 and 2,500, and its
    RGMII clocks reach 161.89 to 170.91 MHz (receive, met on two seeds)
    and 157.80 to 161.24 MHz (transmit) against 167 (run record
    2026-12-22-ooc-host-port). About 1,690 LUT4 are the register bank's
    multiplexer over the 48 counter words that other units pass as
    parallel buses; moving those counters into a RAM read by the bank
    would remove most of it. The earlier attempt's failures were a
    receiver that checked the FCS on the wrong bytes and a register bank
    that no longer loaded the testbench's preset file; both are fixed.
    Open: the new crossings (receive and transmit buffer pointers, the
    network register copies on `network_toggle`, the learnt host
    address, the counter toggles) are not yet rows of
    `constraints/crossings.tsv`, and `make crossings` stops earlier, at
    the `$_TBUF_` cell that the MDIO driver leaves in the synthesized
    barrel image (a `scripts/crossings.py` run at 4cf0efc), a cell type
    that the script does not know; the top-level testbench drives the PHY pins idle, so no
    top-level case sends a frame, and the model's host unit is not
    compared with the RTL, and the domain reset cases of `rgmii_rx` and
    `rgmii_tx` alone stay strict expected failures; a frame is stored in
    the receive buffer whole, FCS and padding included, and an ARP
    request that finds no room is dropped without a count. The
    four-state run passes with the port built (3 cases at 4cf0efc).
24. **Map store rework not built.** The map store still applies offsets
    from configuration copies, compares no seed-eligible or pattern
    threshold at the write and replaces a second hit of a tower in one
    frame, so the per-hit fields and the one-hit rule of the
    specification's sections 3.6 and 5.1 exist only in the model.
