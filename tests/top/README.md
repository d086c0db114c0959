# Top-Level Testbench

## 1 Design

The testbench drives `corrientes_top` at its pins from a stimulus of the
corrientes-l1t Unit Interfaces, section 6, and compares what leaves the pins
with the bit-exact model run on the same stimulus. `run_case.py` runs the
model, writes the bench's input files, builds the simulation once per image
and source content, runs it and compares the logs. `cases.py` builds the
stimuli and `test_top.py` holds one pytest case per stimulus. The domain
reset cases are in `test_resets.py` and the host port cases in
`test_host.py`.

The bench modules under `sim/tb/` are listed below.

| Module                | Function                                                                 |
|-----------------------|--------------------------------------------------------------------------|
| `tb_top`              | pins, board, register writes, domain resets, counter read, run end      |
| `tb_distribution`     | 250 MHz reference with clock losses, command stream from `commands.txt` |
| `tb_lane_driver`      | one 600 Mb/s lane (16 digitizer, 2 neighbor) with phase, skew and drift  |
| `tb_trigger_receiver` | samples `trig_clk` and `trig_data`, frames on 16'hFF00, logs words      |
| `tb_busy_monitor`     | logs every change of `busy_out`                                          |
| `tb_neighbor_capture` | logs the bits of both `nb_tx` pins                                       |
| `tb_rgmii_phy`        | RGMII PHY, sends the host frames and logs every frame from the board     |
| `tb_playback_top`     | stand-in board that replays the model's outputs, for the bench self-check |
| `tb_time.vh`          | board time to simulation time                                            |

## 2 Board Time

Board time is the stimulus time axis. The first sync of every case but
`frame_clock_at_load_*` has its start bit at 32 *F* ns with payload *F*, so
the stimulus times are board times as the Delayed-Cluster Trigger Board
Specification, section 2.2, defines them. In those two cases it comes 8 ns
late, so board time runs 8 ns behind the stimulus time until a later sync
moves it again. The bench simulates board time *t* at

  simulation time = `lead_ns` + *t* + `ref_drift_ps` sin(2 pi *t* / `ref_drift_period_ns`)

and every driver and sampler schedules each edge against this map, so a
wandering reference moves all of them together and no error accumulates.
The lead-in (6 us by default) lets the PLL models lock and the domain resets
release before board time 0, and the bench reports an error if a domain is
still in reset then. Reference rising edges fall on board time multiples of
4 ns. The command bit of ref cycle *k* changes at board time 4 *k* ns plus
`command_phase_ps` (-2 ns by default, the middle of the window of the
specification's section 8.1), and a `command_spread_ps` above 0 adds
(389 *n*) modulo (`command_spread_ps` + 1) ps to the *n*-th change, so that
the phase sweeps a range. A lane bit *b* starts at its board
time plus the lane's phase, whole-bit skew and a drift proportional to board
time. The trigger link is sampled in the middle of each 2 ns bit and the
neighbor outputs in the middle of each 5/3 ns bit, both on the board time
grid. `+CLKDIVF_ANCHOR_PS` is set to board time 0 and `+CLKDIVF_PHASE` to the
stimulus `core_phase`, so the core clock rises on even (phase 0) or odd
(phase 1) ref cycles.

Every case holds `link_left` in reset until 900 ns, so the digitizer
receivers start their search at header 2 and lock at header 68 (43.52 us)
in the model and in a receiver that restarts its search when board time
arrives. Hits are placed from frame 1365, the fourth frame after that lock.
`first_lock_power_up` leaves the links free from power-up.

The neighbor receivers start their search at training superframe 32 and
lock at superframe 544 (87.2 us), so the halo is valid from frame 2720.
Cases that need a locked halo (`r2_*`, `r3_*`, `r4_*`, `v1_*`, `v2_*`,
`v6_*`, `halo_*` and `frame_wrap`) place their edge hits from frame 2724
and run to about 90 us, the `halo_load_*` cases to 100 us. The
`halo_relock_*` cases reset the core with the halo locked and place their
edge hits around the relock that follows, up to frame 3041.

## 3 Files and Plusargs

The bench reads the files below from `+case_dir`. Times are board time.

| File             | Content                                                                   |
|------------------|---------------------------------------------------------------------------|
| `lanes.cfg`      | per lane: name, first bit (ps), phase (ps), skew (bits), drift (ps per ms), words |
| `digNN.hex`, `nbS.hex` | lane bits, 16 a line, first bit in the top position, lane events applied |
| `commands.txt`   | start ref cycle and 32-bit word in hex                                    |
| `host_in.txt`    | start of each host frame's preamble (ns), its length and bytes            |
| `clock_loss.txt` | start and end (ns) of each reference loss                                 |
| `resets.txt`     | domain (0 core, 1 control, 2 link_left, 3 link_right, 4 rgmii, 5 rgmii_rx alone, 6 rgmii_tx alone), start and end (ns) |
| `registers.txt`  | time (ns), address and value of each write after the first sync           |
| `presets.hex`    | power-up register values, `+registers` of the register bank               |
| `play.txt`       | expected pin activity, for `tb_playback_top` only                         |

The plusargs are the following.

| Plusarg                  | Default | Meaning                                           |
|--------------------------|---------|---------------------------------------------------|
| `+case_dir=`             | `.`     | input files and logs                              |
| `+lead_ns=`              | 6000    | simulation time of board time 0                   |
| `+end_ns=`               | 50000   | end of the compared run                           |
| `+tail_ns=`              | 400     | run after `end_ns`, so the last words complete    |
| `+ref_drift_ps=`         | 0       | amplitude of the reference wander                 |
| `+ref_drift_period_ns=`  | 0       | period of the reference wander                    |
| `+command_phase_ps=`     | -2000   | command bit change against its ref cycle's edge   |
| `+command_spread_ps=`    | 0       | range swept by the command bit changes            |
| `+CLKDIVF_PHASE=`, `+CLKDIVF_ANCHOR_PS=` | | divider start phase (primitive model)  |
| `+registers=`            |         | register presets (register bank)                  |

The logs are `trigger.log` (`TA`, `TW` and `TC` frames, `TX` unknown pins),
`busy.log`, `neighbor.log`, `host.log` (every frame from the board, with
the time of its end) and `bench.log` (register writes, resets, counters,
errors and `END`).

## 4 Comparison

A case passes only if every check below holds. An unparsed log line, a
missing log, a missing `END`, a bench error, a design assertion (`FATAL`), a simulator error, a non-zero
exit or a time-out fails it.

| Check              | Rule                                                                        |
|--------------------|-----------------------------------------------------------------------------|
| frame clock        | every rising edge of `trig_clk` is followed by a whole 16'hFF00, and the data under it is the model's word of that bit or zero; edges within 32 ns before and 1 us after a clock-lost state change are left out |
| trigger words      | every word of the model, exact in value and in the bit of its release       |
| trigger link state | every frame slot inside one model state: unsynchronized gives 16'hFF00 and zero data, clock lost gives zero on both; slots at a state change, the 1 us clock-loss detection time and the 1 us gearing restart after the PLL relock are left out and counted |
| frame coverage     | frame slots tile the run from board time 0                                  |
| busy               | the same sequence of changes, each within the model's tolerance            |
| neighbor outputs   | every superframe of the model, whitened as sent, from the bit nearest its send time |
| neighbor idle      | without a frame count, outside `link_right` resets, every whole bit period reads 0 |
| counters           | every counter of the model, read from the register bank's inputs at `end_ns` |
| host frames        | every answer of the model in order, equal except in the model's don't-care bytes and ending after its request; events by payload; a bad FCS only on a frame that an `rgmii_tx` reset cut, one frame a reset, and that frame but for its last byte opens the next whole frame of its kind |

A frame cut by a stimulus reset of `rgmii` or `rgmii_tx` must end within
100 ns of the reset's start. A `COMMAND` write of bit 12 resets `rgmii_tx`
when the protocol engine makes it, which the model does not time, so a
frame that such a write cuts may end up to 2,100 ns after the end of its
request at the pins (2,000 ns, in which an idle engine answers a one-word
read, and the 100 ns). A case must therefore leave the engine idle when
such a request arrives. The writes are taken from the `command_writes` of
the model's debug section. A write of bit 12 through the bench's register
port is given the 100 ns alone, and no case makes one yet.

The frame clock takes a phase of its own at power-up and after a clock
loss, and at a load that phase decides whether the first word of the new
count falls inside the clock word in progress. Unless the stimulus gives
`frame_clock_ns`, the comparison reads the phase from the rising edges
logged before each load, reports it, and runs the model again with it. A
span without a rising edge or with edges off one 32 ns grid fails the case.

A failure names the first mismatching frame or superframe with the
expected and seen fields decoded (a superframe after removing the
whitening of its number, with its check and training pattern), and where the expected value was seen
nearby, its offset.

The bench is checked by replaying the model's own outputs through
`tb_playback_top` (`--playback clean` passes) and by six planted faults,
which must each fail: a flipped word bit, a release one ref cycle late, a
busy edge 300 ns late, a flipped superframe bit, one set bit on a
neighbor output before the first sync and a frame clock word cut by the
first word. `test_host_cut_check` feeds the host frame check made-up logs,
which must pass with a cut frame and its resend inside a reset's span and
fail with a cut outside it, a second cut in one reset, or a cut frame that
is not sent again.

## 5 Cases

Each case and the finding that it covers are given below. The simulated
time includes the 6 us lead-in, and the run time is the Verilator
simulation alone, measured on one core against the top as it stood when the
bench was brought up (section 7). The `r9_r10_clock_loss` and
`flush_word_at_switch` rows were measured later, with three cases running
side by side, the `command_errors` row alone, the `relay_*`, `seed_drop_*`
and `halo_*` rows with two or three, the `frame_clock_at_load_*`,
`core_reset_word_boundary` and `core_reset_during_search` rows one at a time
on a loaded machine, the `core_reset_handover_edge_*` rows with three
cases side by side, and the `relay_expiring_burst`, `_mass`,
`_interleaved` and `relay_random_*` rows with six. The `halo_relock_*` rows
were measured one at a time.

| Case                          | Covers | Content                                                     | Simulated (us) | Run (s) |
|-------------------------------|--------|-------------------------------------------------------------|---------------:|--------:|
| `clean_cluster_barrel`        | smoke  | one 3x3 shower, barrel                                      | 51.7 | 1.9 |
| `clean_cluster_endcap`        | smoke  | one 3x3 shower, endcap                                      | 51.7 | 1.4 |
| `first_lock_power_up`         |        | links search from power-up without a link reset             | 50.3 | 1.3 |
| `moderate_rate_drift`         | ci     | 125 M hits/s for 24 frames, lane phases, skews and drifts, reference wander | 52.5 | 2.1 |
| `stalls_and_bursts`           |        | send window 6, bursts of back-to-back words and idle runs   | 51.8 | 1.9 |
| `r1_late_hit`                 | R1, ci | burst beyond a 4-frame send window, late hits counted and flagged | 51.0 | 2.0 |
| `r2_edge_shower_left`         | R2, ci | two boards from the model's pair run, relay of the right board overloaded, shower across the edge | 96.3 | 6.5 |
| `r2_edge_shower_right`        | R2     | the same pair, right board                                  | 96.3 | 6.2 |
| `r3_edge_boundary_0`, `_1`    | R3     | edge hits at the relay eligibility and deadline slots, halo hits in the deadline superframe, two phase and drift sets | 95.7 | 5.1, 5.3 |
| `r4_slip_before_close`        | R4, ci | slip on link 0 before a close, flags and all-3 codes on the neighbor output | 96.0 | 6.4 |
| `r5_frame_edge_barrel`, `_endcap` | R5 | showers straddling frame edges                              | 52.0 | 1.4, 1.7 |
| `r6_back_to_back`             | R6, ci | two consecutive frames of 64 seeds                          | 51.8 | 2.0 |
| `seed_drop_at_load`           | R6, R8 | two frames of 64 seeds and a load 53 frames later, so that their words fall after the switch, a shower in the last frame released before it | 57.9 | 3.6 |
| `seed_drop_at_engine_clear`   | R6, R8 | the same seed frames with a load three ref cycles into a frame, two of the four drops of each engine reported before the queues are emptied | 57.4 | 3.4 |
| `seed_drop_at_core_reset`     | R6, resets | the same seed frames and a core reset 4 ns before a core edge, one of the four drops of each engine counted before it | 59.0 | 3.8 |
| `r8_sync_and_core_reset`      | R8, ci | matching sync, shifted sync and core reset, each followed by a command | 66.3 | 2.4 |
| `hits_during_flush`           | R8     | hits inside a flush, first normal frame flagged             | 56.2 | 2.2 |
| `r9_r10_clock_loss`           | R9, R10 | reference lost for 2 us with non-default send window, pin offset and seed thresholds, links held until a sync after the relock, full search, a hit below the set seed threshold | 104.6 | 4.3 |
| `r11_divider_phase_0`, `_1`   | R11    | the same stimulus on both divider phases                    | 51.8 | 1.5, 1.7 |
| `stuck_lane_after_header`     | errors | energy lane stuck after a header, loss and relock           | 53.8 | 2.1 |
| `flush_word_at_switch`        | R8     | pin offset 3, so the first new-count word leaves exactly 52 ns after the first load | 51.7 | 2.4 |
| `frame_clock_at_load_0`, `_1` | R8     | the first new-count word falls inside the frame clock word in progress at the first load, at a load after a core reset and at a load that moves the running count, so each is not sent; digitizer links held in reset | 23.0 | 1.2, 1.2 |
| `core_reset_word_boundary`    | resets | core reset 20 ns before the first bit of a word, which must be sent whole | 13.9 | 0.6 |
| `core_reset_handover_edge_0`, `_1` | resets | core resets at the handover edge of a flush word, 36 ns before its first bit (40 ns with the two-bit shift of `PIN_OFFSET` 4), so the word before it is the last, and after a resync 1 ns later, so the word is sent whole; digitizer links held in reset | 8.1 | 0.3, 0.2 |
| `link_loss_relock`            | errors | one link without signal for 200 ns, relock alone            | 53.8 | 1.5 |
| `command_errors`              | errors | eight syncs with one CRC bit inverted, each followed 1 or 1.6 us later by a matching sync or a word of type 7 and an accept, one accept 4 idle bits after a failed word, command bits 0.2 to 1.5 ns before the reference edge | 42.0 | 1.7 |
| `search_after_failed_lock`    | errors | senders silent through the first search, so its lock header fails after that header's search event at this link-domain phase; lock 66 periods later and the hits after it | 94.4 | 4.8 |
| `reset_core`                  | resets | core reset in mid-traffic, a sync in the first ref cycle after, a later sync | 58.4 | 2.2 |
| `short_core_reset`            | resets | a 24 ns core reset and a sync 300 ns after it; every locked link counts one loss | 64.1 | 4.2 |
| `core_reset_during_search`    | resets | core reset in the last superframe of a header period while the links search at `PIN_OFFSET` 3, a sync after it, a search from the header that the new board time allows, hits on every link a period before the lock and after it | 56.8 | 3.3 |
| `reset_control`               | resets | control reset, an accept during it, `COUNTER_CLEAR` in the first control cycle after | 53.3 | 1.9 |
| `reset_link_left`             | resets | digitizer link reset, a hit in the first slot after         | 53.3 | 1.2 |
| `reset_link_right`            | resets | neighbor link reset with the halo locked, a halo hit in the first superframe after, a full search and a halo hit and edge shower after the relock | 182.3 | 12.0 |
| `reset_rgmii`                 | resets | host port reset, trigger path undisturbed                   | 53.3 | 1.3 |
| `reset_rgmii_rx`, `_tx`       | resets | one rgmii domain alone, a register write after it; stops at the model's unknown domain until the host port lands | | |
| `resets_command_tx_replies`   | resets | barrel, seven 400-byte echo replies, each with a `COMMAND` bit 12 write aimed 48, 32, 24, 16, 8, 0 and -16 ns before the end of its last byte, so that cuts fall before, at the start of and inside the FCS | 107.9 | 4.7 |
| `resets_command_tx_events`    | resets | endcap, `READOUT_FRAMES` 3, `TOWER_MAP_PRESCALE` 1, twelve accepts in four groups of three, a `COMMAND` bit 12 write a group aimed 304, 32, 16 and 0 ns before the end of the second event, `EVENT_SENT` read at the end | 76.4 | 3.2 |
| `frame_wrap`                  | P3     | count loaded 75 frames below the wrap at 15 x 2^20 with the digitizer headers and neighbor superframes shifted to it, hits, a split shower and edge hits through the wrap with the halo locked, a sync after it that matches | 100.7 | 6.7 |
| `v1_stream_idle`, `_quiet`, `_loaded` | V1 | both receivers on a stream without hits, one hit in seven superframes, or every slot full with energy bits that put the training pattern's bits on the lane; lock at the training offset only, edge showers with the halo in use | 96.4 | 6.2, 6.4, 6.6 |
| `v2_edge_burst_left`, `_right` | V2    | two boards, eight priority edge hits in the latest relay-eligible slots toward the right, then toward the left, then both ways in one frame, each with a competing edge tower on the other board | 96.4 | 6.3, 6.9 |
| `window_end_burst_left`, `_right` | V2 | two boards, eight priority edge hits in the last slots of the send window on both edges of one frame, the latest of them relay-late, with inner neighbors of the two seeds | 96.1 | 9.9, 8.3 |
| `host_arp_other_frames`       | host   | ARP replies, operation 3, other hardware and protocol types and lengths, each with the board's address as target, then an ARP request and a read | 25.0 | 2.2 |
| `host_config_clear_unsynchronized` | host | before the first sync: six words written, `CONFIG_CLEAR`, reads at once and after its reply, `CLASS0_MASK` written, a sync and a late shower whose mean time uses the cleared `TIME_OFFSET`; the clear's and the write's answers are checked against their bounds | 132.2 | 14.1 |
| `v6_second_hit`               | V6     | a second hit of an edge tower on each side 20 slots after the first was relayed, and a second halo hit of one tower three superframes after the first | 95.4 | 5.7 |
| `halo_search_through_load`    | V1     | a load by 2^16 superframes during the first neighbor search, edge showers with halo hits after the lock, which the load does not delay | 96.4 | 6.1 |
| `halo_load_kept`              | V1     | a load by 2^16 superframes with the halo locked, 25 ns cables, edge showers with halo hits before the load and from its first normal frame on | 106.3 | 6.6 |
| `halo_load_renumbered`        | V1     | the same with a load by 2^15 superframes, which the neighbors do not follow, so the receivers lose their lock at a failing check | 106.3 | 6.4 |
| `halo_relock_straddling`, `_window_after`, `_at_return` | resets | a core reset with the halo locked at `PIN_OFFSET` 16, then a sync whose board time returns with superframe 578 inside the window of training superframe 576, with 577 just before the window of 576 opens (endcap), or with 576; relock without a search at 608, 608 and 576, edge showers with halo hits before and after the relock | 105.4, 105.4, 104.2 | 5.2, 5.6, 6.0 |
| `relay_edge_link_lost`        | relay  | lane 0 of edge link 7 at 0 for 10 slots across a header, full search, codes 3 on the right output until the relock, edge hits on both sides | 99.6 | 8.7 |
| `relay_expiring_queue`        | relay  | a priority edge hit of link 0 in every slot for 60 slots, nine of them expiring together between queued hits, the rest with deadlines one to six superframes ahead | 57.6 | 3.8 |
| `relay_restart_after_load`    | relay  | `PIN_OFFSET` 38 and `SEND_WINDOW` 25, a core reset whose free count continues the next load modulo 64 but not modulo 5, then an edge hit in every slot on links 0 and 7 in turn | 61.4 | 3.9 |
| `relay_expiring_burst`        | relay  | priority edge hits of link 0 hold back 22 normal hits of the frames of one deadline, which expire together ahead of five eligible normal hits | 57.1 | 2.4 |
| `relay_expiring_mass`         | relay  | 31 normal hits of one deadline expire at one composition behind a priority backlog, with five eligible normal hits behind them | 59.6 | 2.5 |
| `relay_expiring_interleaved`  | relay  | expired and live runs of 1 to 9 entries in both classes at once over eleven compositions, 13 expiring ahead of the third hit of superframe 315 | 58.6 | 2.4 |
| `relay_random_barrel_0` to `_2`, `relay_random_endcap_0` to `_2` | relay | random `SEND_WINDOW` 13 to 28 and `RELAY_PRIORITY_MIN`, edge hits in about 80 % of the slots of both edge links in bursts and pauses, 11 to 23 entries of one class expiring at one composition | 64.1 to 66.8 | 3.4 to 5.6 |
| `v6_second_hit_reordered`     | V6     | an inner tower and an edge tower on each side, each with hits of frame *N*, *N* + 1 and again *N*, the second frame-*N* hit 12 slots after the first | 95.4 | 6.2 |

R7 is a synthesis figure and has no case here. The two `resets_command_tx`
rows were measured one at a time. Both failed on the
transmitter of e63d5fb and passed in `.ci/run` at 1e5c953 and 3aff536
(run record 2026-12-24-transmit-reset-at-fcs). The two host cases were
timed with the whole suite running on three workers on a loaded machine. The run times of the rows
with a locked halo were measured with the reworked neighbor link, six
cases side by side on a loaded machine. The rgmii reset case has no
host access after the reset. Each
Verilator build of the top took 72 to 107 s with three compile jobs, and the
cases ran at 24 to 44 board us per second. Icarus ran `clean_cluster_endcap`
at 1.2 board us per second (42 s) after a 3 s build, with the same result
as Verilator. `make sim-top-ci` took 4 min 35 s on three cores including
both builds.

## 6 Running

`make sim-top-smoke` runs the bench self-check and the two smoke cases,
`make sim-top-ci` adds the cases marked `ci`, and `make sim-top` runs every
case, with `pytest -n` where pytest-xdist is installed. One case runs with

```
python3 tests/top/run_case.py tests/cases/top/clean_cluster_barrel.json [--simulator icarus] [--playback clean]
```

and leaves its inputs, logs and `report.txt` under `build/top/cases/<name>/`.
Builds are kept under `build/top/bin/`, named by image, simulator and a hash
of the sources. `CORRIENTES_TOP_BUILD` moves both folders elsewhere, and
`CORRIENTES_TOP_JOBS` sets the Verilator compile jobs (3 by default).

## 7 Status

The status of each case is kept in `tests/known_misses.py`, which lists
every design case that differs from the model with its cause, and in the
README's known issues. The bench self-check passes, and each of its
planted faults fails as it must.
