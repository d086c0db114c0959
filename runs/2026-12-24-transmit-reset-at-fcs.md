# Transmit Reset at the End of a Frame

## 1 Cause

The transmitter counted a frame as sent at the end of its `FCS` state,
two cycles before the output stage had registered the last FCS byte. A
reset of `rgmii_tx` in those two cycles cut the frame at the pins, but the
transmit buffer's read pointer had already moved on, so the reply was
never sent again. For an event, the `EVENT_SENT` toggle had fired while
`event_done` was cancelled by the reset, so the event stayed at the head
of the event buffer, was sent again whole and was counted twice. The event
buffer also ignored `event_done` in the first cycle of a reset, which
gave a second double count a cycle later.

## 2 Fixes

| Commit | Change |
|---|---|
| a16a558 | the frame is done in the cycle that registers its last FCS byte, and never under reset; the gap is a cycle shorter, so the spacing is unchanged; a discard is not counted under reset |
| 166cf7c | the event buffer takes a finish whatever the reset, because the transmitter signals one only for a whole frame |
| c038fb3 | the reply compare of the buffer pointers is registered |
| b3d39a1 | `clock_reset_release` gains `SYNC_ASSERT`, used by `rgmii_rx` and `rgmii_tx`: the hold presets one flip-flop and the reset leaves the two after it, so every register of the domain takes the reset on the same edge |
| 22fbed0 | a control reset on the protocol engine's `COMMIT` cycle no longer moves the transmit write pointer without the reply's length word |

The unit sweep showed why the assertion had to move onto the clock. With
the reset driven straight from the hold, a hold that rose on the clock
edge of the last FCS byte let the FSM count the frame while the output
stage cut it (EVENT_SENT 3 for 2 events at -16 ns). A local flip-flop in
the transmitter mended that case, but `event_ready` still carried the raw
reset into its IDLE decisions. The synchronous assertion mends both, and
the transmitter's own flip-flop was removed again.

Specification 8.6 now gives the assertion rule for the `rgmii` domains,
8.6.7 the cut boundary (a hold that begins more than 32 ns before the end
of a frame at the pins cuts it, a later one leaves it whole) and 9.1 when
a frame counts as sent.

## 3 Tests

The unit sweeps and the top-level cases were written from the
specification without the mended RTL.

| Test | e63d5fb | After |
|---|---|---|
| unit `test_rgmii_tx_reset_at_reply_end`, 29 aims | lost at -30 to -16 ns | pass |
| unit `test_command_reset_at_reply_end`, 9 aims | lost at -29 ns | pass |
| unit `test_rgmii_tx_reset_at_event_end`, 59 cases | counted twice at -30 to -18 ns, lost at -16 ns | pass |
| unit `test_rgmii_tx_reset_at_event_discard`, 13 aims | `EVENT_DISCARD` 2 at -8 to -2 ns | pass |
| top `test_command_reset_tx_cut[replies]` (barrel) | two replies lost | pass |
| top `test_command_reset_tx_cut[events]` (endcap) | `EVENT_SENT` 13 for 12 events | pass |

    e63d5fb  reset at -30 ns: the echo reply cut after 444 bytes and not sent again
    e63d5fb  reset at -30 ns: EVENT_SENT 3 and EVENT_DISCARD 0 for 2 events
    e63d5fb  host frame cut at 57958.0 ns after 444 bytes is not sent again
    e63d5fb  EVENT_SENT reads 13 after 12 events were sent whole

The unit aims above were taken with the hold driven straight into the
port. After b3d39a1 the bench passes its holds through
`clock_reset_release` as the board does; with the transmitter of e63d5fb
on that bench 15 of the 131 host port tests fail. The sweep's rule that
a hold 32 ns or more before the end must cut the frame went beyond the
specification, and was changed to the boundary that 8.6.7 now states,
with a hold on the edge itself free to go either way. The model now sends
a cut event again whole and counts it at its last byte (cd87079).

## 4 Receiver and Out-of-Context Timing

Out of context at a16a558, `rgmii_rx` missed 167 MHz on seeds 2 and 4 on
the receiver's IPv4 address compares, whose byte was chosen by the index
in the same cycle. The receiver now takes the MAC, IP and host IP
addresses while no frame is received, as specification 9.1 requires,
and chooses each compared byte a cycle ahead (1e5c953). The pointer
synchronizers into both `rgmii` domains decode their Gray count over two
cycles (`gray_sync` `STAGED`). Two unit tests written from 9.1 sweep an
`IP_ADDRESS` and a `HOST_IP_ADDRESS` change across a received frame;
both fail on the receiver of e63d5fb and pass after.

| Tree | TRELLIS_COMB | TRELLIS_FF | control (MHz) | core (MHz) | rgmii_rx (MHz) | rgmii_tx (MHz) |
|---|---:|---:|---|---|---|---|
| a16a558 | 5,356 | 2,853 | 107.54 to 117.22 | 178.99 to 185.84 | 156.96 to 178.79 | 168.61 to 191.57 |
| b078469 | 5,354 | 3,004 | 104.62 to 114.29 | 169.72 to 176.96 | 180.08 to 186.78 | 184.16 to 195.62 |

    a16a558  seed 2   rgmii_rx_clock  156.96 MHz (target 167)  FAIL  host.receiver.index_TRELLIS_FF_Q.Q -> host.receiver.source_is_host_TRELLIS_FF_Q.DI
    b078469  seed 2   rgmii_rx_clock  180.08 MHz (target 167)  met   host.receiver.total_length_TRELLIS_FF_Q_15.Q -> host.receiver.lengths_bad_TRELLIS_FF_Q.DI

Seeds 1 to 4 met every target on b078469. The 151 further flip-flops
are the frame's address copies and the chosen bytes. The first staged
decode passed `make ooc-host_port`, which reads the sources with
`read_verilog`, but full-chip synthesis with `read_slang` found its
shared loop variables driven from two blocks, and CI on 1e5c953 stopped
there. The out-of-context scripts do not run the several-drivers check
of `flow/synth.sh`.

## 5 Checks

`.ci/run` on a clean clone of 3aff536 with an empty HOME passed in
24 min 25 s. The first attempt, on 1e5c953, stopped at full-chip
synthesis (section 4), and the one on 8c07e6d failed in the clock and
reset bench, which still expected the `rgmii` resets at once; 3aff536
brings the bench to the new rule.

| Check | 3aff536 |
|---|---|
| other suites | 809 passed, 1 strict expected failure, 7 min 46 s |
| top level | 90 passed, 16 min 48 s with its builds |
| planted faults | 5 of 5 caught |
| crossings | 112 groups, 0 errors in each image |
| fit gate | passed on its 2 listed misses |
| `make fourstate` | 3 passed in 3 min 42 s |

| Image | LUT positions | Share of device | FF | EBR | Multipliers |
|---|---:|---:|---:|---:|---:|
| barrel, b48e5d3 | 84,941 | 101.6 % | 59,576 | 165 | 96 |
| barrel, 3aff536 | 85,249 | 101.9 % | 59,727 | 165 | 96 |
| endcap, b48e5d3 | 89,434 | 106.9 % | 58,408 | 161 | 96 |
| endcap, 3aff536 | 89,596 | 107.1 % | 58,559 | 161 | 96 |

The crossing list lost the two `rgmii` reset groups, whose last stage is
now a flip-flop of its own clock fed from `hold_seen`.

## 6 Not Run

The skew of the reset nets was not measured, and no simulation can show
a split of a reset edge between registers. The core, control and link
domains keep their asynchronous assertion (README known issue 33).
