=====================================================================
corrientes-l1t Design Review Findings
=====================================================================

1 Findings
==========

The architecture was reviewed before design work by passes that worked
concrete cases through it, and the specification was reviewed again
against the requirements. Each finding below gives the failing case, its
severity, the fix or the reason for none, and the test or run that
covers it. Rows are never dropped. Where a covering test does not exist
yet, the last column says so.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Five hit slots per 160 ns give 31.25 M hits/s per link, exactly
       the rated 250 M hits/s over eight links, so any burst leaves a
       backlog that never drains and Poisson arrivals make over 5 % of
       hits late.
     - serious
     - One header per 24 slots, 23 hit slots, 35.9 M hits/s per link
       (load 0.87). The send window of up to 28 frames keeps the late
       share near 1e-5 for Poisson arrivals (specification section 12.1).
     - Model: ``test_review_r1_late_hits_counted_never_written``, ``test_hit_one_slot_after_close_is_late_and_counted``. Rate study (run record 2026-12-21-model-rate-study) gives 1.3e-4 Poisson, 3.2e-3 with showers. Top level: ``test_r1_late_hit``, passes. The long Verilator run has not been made.
   * - R2
     - A relay at load 0.83 delivered a 600 MeV edge hit after the
       neighbor's map read, so the neighbor seeded a 500 MeV tower of
       the same shower and both boards sent it.
     - serious
     - Priority class for hits at or above the lowest seed threshold,
       per-frame relay deadlines and status codes. A discarded priority
       hit gives the possible-duplicate flag on the edge column
       (sections 4.4 to 4.6).
     - Model: ``test_review_r2_tile_edge_tie_one_owner`` and three more R2 tests, ``test_review_r2_overload_sends_code_2``; ``test_review_r2_tie_flags_clear`` and ``test_review_r2_overload_flags_possible_duplicates`` are known misses (halo timing). Top level: ``test_r2_edge_shower_left``, ``_right`` (fail, known misses).
   * - R3
     - The last edge hit crossed three clock domains, so the watermark
       landed in one of two headers 160 ns apart and the incomplete-halo
       flag could not be predicted.
     - serious
     - Every relay decision is taken on the sender's pin slot timeline
       (eligibility S <= 6q - 4, deadline q_dead(N)), and the receiver
       reads the status of a frame from a fixed superframe.
     - Unit: ``tests/unit/test_neighbor_link.py`` window and boundary cases. Top level: ``test_r3_edge_boundary`` (two boundaries) (fail, known misses). The halo timeline does not close (specification section 11), so R3 is not met yet.
   * - R4
     - A bit slip on link 0 produced garbage that passed the tower check
       and reached the neighbor unflagged.
     - serious
     - Validity decided at the check slot, status code 3 relayed for the
       frame, per-lane parity on every word.
     - Model: ``test_review_r4_slip_reaches_neighbor_as_code_3``, ``test_review_r4_slip_flags_neighbor_frame``; ``test_review_r4_slip_invalidates_link_frames`` is a known miss (halo timing). Top level: ``test_r4_slip_before_close`` (fails, known miss).
   * - R5
     - Towers 1 ns apart across a frame edge became two seeds with short
       sums and a false narrow flag.
     - serious
     - Seeds are tested in absolute time over frames N - 1 to N + 1 and
       windows are captured across the three frames (section 6.4, 6.5).
     - Model: ``test_review_r5_frame_edge_shower`` (both images). Unit: ``tests/unit/test_core.py`` window cases at W and W + 1 across frames. Top level: ``test_r5_frame_edge`` (both images), passes.
   * - R6
     - In a 64-seed frame an engine read its eighth window 126 ns after
       the tower register had been reloaded.
     - serious
     - Each window is captured into the engine queue at band time.
     - Model: ``test_review_r6_64_seed_frame_drains``, ``test_review_back_to_back_worst_frames``. Unit: ``tests/unit/test_engine.py`` lone and back-to-back 64-seed frames. Top level: ``test_r6_back_to_back``, passes.
   * - R7
     - Full per-position logic needed 49,000 to 104,000 LUTs against
       24,000.
     - serious
     - The array does only the local-maximum test on 64 evaluators, and
       the engines form the cluster quantities.
     - Out-of-context runs (run records 2026-12-21-ooc-core, -ooc-core-area, -ooc-engine-area) and the full-chip fits (2026-12-21-full-synth-fit-2, 2026-12-21-window-fetch): with windows fetched from window memories the barrel core takes 43,494 LUT positions out of context against 24,000, and the barrel image fits at 92.4 % of the device's LUT positions. The estimate is not met.
   * - R8
     - A second sync loading the same count 60 frames later matched
       stale entries, and a phase shift left frames without a release.
     - serious
     - Every counter load, core reset and clock return is a flush with
       all map RAMs cleared and frames below F + 132 sent as flush words.
     - Model: ``test_review_r8_matching_sync_changes_nothing``, ``test_review_r8_shifted_sync_flush_words``, ``test_flush_frames_below_f_plus_134``, ``test_core_reset_first_sync_after_reset_flushes``. Murphi: six seeded faults (run record 2026-12-21-model-check). Unit: ``tests/unit/test_frame_timeline.py``. Top level: ``test_r8_sync_and_core_reset``, ``test_hits_during_flush`` (fail, known misses).
   * - R9
     - A clock loss reset the thresholds and the pin offset to defaults.
     - serious
     - Configuration registers are cleared only at power-up and by
       CONFIG_CLEAR.
     - Model: ``test_review_r9_registers_survive_clock_loss``. Top level: ``test_r9_r10_clock_loss`` (fails, known miss: neighbor send bit after the PLL relock).
   * - R10
     - Stopping the trigger edge clock also stopped the core clock, so
       recovery could never happen.
     - serious
     - Edge clocks keep running; the monitor holds the outputs idle.
     - Model: ``test_review_r10_trigger_states_through_clock_loss``, ``test_review_r10_words_resume_after_sync``. Platform: ``tests/platform`` clock-loss monitor cases. Top level: ``test_r9_r10_clock_loss`` (fails, known miss: neighbor send bit after the PLL relock).
   * - R11
     - The clock divider can start on either reference phase, moving the
       release by 4 ns between power-ups.
     - minor
     - core_phase measured from the sync start bit, two-bit shift of the
       trigger serializers.
     - Model: ``test_release_exactly_close_plus_1000``. Unit: ``tests/unit/test_frame_timeline.py`` phase cases. Top level: ``test_r11_divider_phase`` (both phases), passes.
   * - R12
     - During a control reset every accept was dropped while busy stayed
       low.
     - minor
     - Busy asserted while any domain on the accept path is in reset;
       events numbered by accept.
     - Model: ``test_review_r12_accepts_during_control_reset_are_dropped``, ``test_review_r12_busy_during_control_reset``. Top level: ``test_domain_reset`` (control, with an accept during the reset and one whose word ends as it ends), passes. Readout is not built. ``tests/top/test_resets.py`` resets each domain alone in mid-traffic with an access in its first cycle after, the control case with a request over UDP and an accept 64 ns after the reset ends (specification section 8.6).

2 Second Review of the Plan
===========================

A second reading of the plan against the requirements found the cases
below. Each is entered with the outcome on the design as it stands.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A prompt 5,000 MeV cluster failing the late cut and a delayed
       1,000 MeV cluster passing every cut share a frame; choosing among
       all clusters sends the prompt one and a count of two.
     - serious
     - Count and choose only class-0 candidates (specification section
       6.7). Fixed.
     - Model: ``test_candidate_among_class0_only``. Unit:
       ``tests/unit/test_cluster_queue.py``.
   * - S2
     - The energy lane sticks high just after a good header; every word
       keeps a good tower number and passes the old three-bit check
       until the next header 640 ns later.
     - serious
     - Per-lane odd parity and a link-keyed bit in every word, so a
       stuck lane fails its first word (section 3.3). Fixed.
     - Model: ``test_stuck_energy_lane_after_good_header`` and two more.
       Top level: ``test_stuck_lane_after_header``, passes.
   * - S3
     - A low-priority edge hit of frame 0 queued behind others leaves
       near frame 41 with the same 5-bit tag as a priority hit of frame
       32, so one is stored in the wrong frame.
     - serious
     - Per-frame relay deadlines, discard and count beyond them; the
       frames sent in one superframe span at most 31 (section 4.4, 4.5).
       Fixed.
     - Model: ``test_halo_tag_resolves_newest_frame``,
       ``test_relay_deadline_discard_codes``;
       ``test_halo_tag_resolves_oldest_frame`` is a known miss (halo
       timing).
   * - S4
     - Links accept hits again at their first good header while the
       4.1 us clear still runs; a late hit is cleared or loses the port
       and its frame reads as valid.
     - serious
     - Hits and status are discarded during the flush and for frames
       below F + 134 (section 8.4). Fixed in the specification and
       timeline; the map store's drop of frames below F + 134 is wired
       through ``first_normal_frame``.
     - Model: ``test_flush_discards_hits_while_clearing``. Murphi:
       ``map_messages_normal_at_flush_end``. Top level:
       ``test_hits_during_flush`` (fails, known miss).

3 Review of the Specification
=============================

The specification changes the architecture, so it was reviewed the same
way. The faults below were shown with worked cases.

.. list-table:: Specification review
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An idle neighbor stream passes the CRC-2 at 11 wrong bit offsets,
       because x^3 = 1 modulo x^2 + x + 1, so a quiet link can lock
       misaligned and then write shifted hits.
     - serious
     - The receiver takes the superframe position from the shared
       timeline and locks only on a 56-bit training pattern sent in
       every 32nd superframe, which no shift inside its window can
       match (section 4.2, 4.5).
     - Unit: ``tests/unit/test_neighbor_link.py`` idle, quiet and loaded
       streams at every wrong offset, none locks.
   * - P2
     - A one-bit slip passes the CRC-2 in 25 % of superframes (92 % when
       idle); an all-zero superframe passes for a quarter of all q; a
       count offset of 560 frames passes 48 checks in a row.
     - serious
     - Whitening seeded non-linearly by q, so a slip or a count offset
       passes about 1/4 of superframes with no long runs, the training
       pattern at every 32nd superframe, and a frame valid only if eight
       superframes up to its deadline plus one were taken (section 4.7).
     - Unit: ``tests/unit/test_neighbor_link.py`` pass rate over all
       superframe numbers and offsets, one-bit slip, wrong frame count.
   * - P3
     - Frame 2^24 - 16 opens a header period and the next header finds
       the count at 4, so every link fails its period check at the wrap.
     - serious
     - Count frames modulo 15 x 2^20 (specification section 2.2). The
       timeline wraps the count, and units compare frame numbers on 20
       bits or step across the wrap. Fixed.
     - Unit: ``tests/unit/test_frame_timeline.py`` (wrap, payload above
       the wrap, planted count without wrap), ``test_frame_wrap`` of
       ``tests/unit/test_map_store.py``. Top level: ``test_frame_wrap``,
       passes, and fails on the RTL before the fix (run record
       2026-12-22-timeline-frame-wrap).
   * - P4
     - Two hits of one edge tower in one frame, 30 then 600 MeV: the
       sender keeps 600 while its relay sends both, so the neighbor ends
       up with 30 and both boards seed.
     - minor
     - The first hit of a tower in a frame is kept by the map store and
       the relay alike, so the second is never relayed (section 3.6,
       4.4).
     - Unit: ``tests/unit/test_neighbor_link.py`` second hit of an edge
       tower.
   * - P5
     - The halo path misses its read: the last halo hits of the worst
       frame arrive 729 ns after the close, the status 921 ns, against a
       map read at 576 to 600 ns and a status read at 896 ns.
     - serious
     - Relay from the link records, status in the deadline superframe's
       own header, a shorter link receiver. Open (specification section
       11).
     - Model: nineteen strict expected failures in ``tests/known_misses.py``.
   * - P6
     - The slip risk of section 14 item 1 was 16 times too low.
     - minor
     - Corrected to 3.9e-3.
     - Review arithmetic only.
   * - P7
     - Boards with different WINDOW seed both sides of a 5 ns edge pair.
     - minor
     - WINDOW and seed thresholds must match (section 4.6).
     - None yet.
   * - P8
     - A sync moving the count by a number of frames that is not a
       multiple of 5 moves the slot grid and costs a full search.
     - minor
     - Stated in section 3.5.
     - None yet.
   * - P9
     - Five frames of 32 clusters and 64 tower-map hits make a
       1,548-byte event, over one Ethernet frame.
     - minor
     - Events cut at 1,472 bytes with a truncation flag (section 9.3).
       Readout not built.
     - None yet.

4 Review of the Window Fetch
============================

The core no longer captures windows at band time. It keeps the band rows
in window memories, one set per engine, and each engine fetches its
seed's window when the seed starts (specification section 14, item 10).
The change was worked through the cases below.

.. list-table:: Window fetch review
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With one memory copy of 16 entries (four frames of four bands), a
       seed of band 1 of frame N started at its deadline reads band 0
       of frame N - 1 18 cycles after that entry was written, but band 0
       of frame N + 3 rewrote it after 16.
     - serious
     - One copy per frame parity, so an entry lives 32 cycles.
     - Unit: ``tests/unit/test_core.py`` fetches at 1 to 12 cycles after
       the descriptor. Top level: ``test_r6_back_to_back``, passes.
   * - F2
     - The fetch adds two cycles to the engine path, which at
       ``MAP_READ`` = 72 would make every frame a missed release.
     - serious
     - The descriptors leave the core two cycles earlier than the
       windows did, so every cluster reaches the cluster queue in the
       same cycle as before.
     - Top level: every case checks the release time, passes.
   * - F3
     - The band stream jumps to a new count (a flush) between a seed's
       band and its fetch. Bands of the new count are written at stage
       1, up to five cycles before the engines see the jump, so the
       fetch can read an entry of the new count with the same frame
       bits.
     - minor
     - None. The frames in flight at a jump are sent as flush words,
       and the interface leaves such a window undefined.
     - Top level: ``test_r8_sync_and_core_reset``, passes.
   * - F4
     - A core reset used to clear the seeds of the three bands in the
       capture stages. Their descriptors now leave up to two cycles
       before the reset edge.
     - minor
     - None. The engines are reset by the same reset, which empties
       their queues and pipelines.
     - Top level: ``test_domain_reset`` (core), passes.
   * - F5
     - The window memories of strip column 0 are block RAMs, which read
       at the clock edge that ends the request cycle while the band at
       stage 1 is written at the same edge; where both meet one
       address the read word is undefined.
     - minor
     - None needed. The band being written is newer than any band a
       request can use, so the address it shares is an entry 32 cycles
       old that no window reads; the memories are built without
       collision logic (``no_rw_check``).
     - Unit: ``tests/unit/test_core.py`` fetches at 1 to 12 cycles,
       passes. Random comparison with the previous core, both images,
       no mismatch (run record 2026-12-21-window-fetch).

   * - V1
     - The neighbor superframe has no room for framing, so a fully
       loaded stream whose energies hold the marker pattern can match
       at one wrong offset in every superframe.
     - serious
     - Three hit slots kept, lock only on a training pattern, the
       superframe position taken from the frame timeline.
     - Unit: ``tests/unit/test_neighbor_link.py``, an idle, a quiet and a
       loaded stream holding the training bits at every wrong offset
       (``test_idle_stream_never_locks``,
       ``test_quiet_stream_without_training_never_locks``,
       ``test_loaded_stream_holding_training_bits_never_locks``), a
       one-bit slip, a wrong frame count and each direction relocking
       while the other is down, all pass. Top level: ``test_v1_stream``
       with three lane phases per side passes.
   * - V2
     - A burst of priority hits on one barrel edge column leaves the
       relay after the neighbor's read, so both boards send the shower.
     - serious
     - When a frame's halo is incomplete in one direction, every
       cross-edge comparison of that frame goes to the board whose halo
       is incomplete (specification, section 4.6).
     - Model: ``test_review_v2_burst_code_2_single_owner`` and
       ``test_review_v2_relay_late_burst_flagged`` pass. Unit:
       ``test_ownership_rule`` and
       ``test_ownership_reference_matches_model`` (core),
       ``test_halo_codes_with_bands`` and ``test_status_port`` (map
       store) pass. Top level: ``test_v2_edge_burst`` and
       ``test_window_end_burst``, both boards each, pass.
   * - V3
     - The folded barrel image holds 66,798 flip-flops, above the bar
       of 62,000, before the host port, readout, histograms and scope.
     - serious
     - A flip-flop column per unit in the resource bar, and the core's
       window path sized against it.
     - Run: the complete images with live configuration pack to 59,151
       (barrel) and 57,985 (endcap) flip-flops, within the bar (run
       record 2026-12-23-full-chip-area). ``scripts/fit_gate.py``
       checks the column in every CI run.
   * - V4
     - The allocation left no room for the endcap core or the second
       candidate class.
     - serious
     - The core allocation holds for the larger image, and 800
       positions and flip-flops are reserved for the second class.
     - Open. Both complete images exceed the bar of 62,000 LUT
       positions, barrel 83,458 and endcap 87,713 (run record
       2026-12-23-full-chip-area), a listed miss of the fit gate in CI
       (README known issue 1).
   * - V5
     - A frame close at the last slot's end would drift against the
       32 ns frame grid.
     - minor
     - None needed, because the close is fixed on the frame grid.
     - Top level: the release time checks of ``tests/top/test_top.py``,
       which every design case passes.
   * - V6
     - A second hit of an edge tower can replace one that was already
       relayed, so the two boards hold different energies.
     - minor
     - Within a frame the first hit of a tower is kept and later ones
       are dropped and counted.
     - Unit: ``test_first_hit_kept_second_dropped`` (relay),
       ``test_one_hit_rule`` and ``test_one_hit_rule_out_of_frame_order``
       (map store) pass. Model:
       ``test_review_v6_relayed_hit_kept_on_both_boards`` passes. Top
       level: ``test_v6_second_hit`` and ``test_v6_second_hit_reordered``
       pass, and the second fails on the map writers before the kept-hit
       tables (README known issue 5).