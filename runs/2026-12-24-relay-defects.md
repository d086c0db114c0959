# Relay Validity, Frame Table and Cache Refill

## Cause

The validity of the edge link was kept per deadline superframe modulo 4,
with a 4-bit superframe tag and a count of valid status records. A lost
link sends no status records, so nothing overwrote the entry of the
superframe 16 before, whose tag matched again with a count of 5. The codes
went back from 3 to 0 sixteen superframes into an outage.

The clear pointer that writes each frame's superframe number and slack
into the frame table restarted only on a reset or on a jump that it
inferred from the 6-bit frame number. A load that continued the frame
number modulo 64 but not modulo 5 kept the numbering of the count before
it, so eligible and deadline numbers were off. Hits left late or were
taken for expired on entry, and the deadline tags of the validity entries
never matched, so every code was 3.

A fetch from the block RAM queue was started only while the cached
entries and the fetches in flight left room in the three-entry cache.
With two entries cached, one fetch was in flight at a time, and each
expired entry took three cycles to be dropped. Nine expired entries
between two compositions left the third hit slot empty.

## Fix

Each validity entry is emptied once the codes that read it are written.
The clear pointer is set from the timeline in every cycle of a reset or a
flush, and the flush input is high without a frame count. After a flush it
walks forward from frame F - 2, after a reset alone over the whole table.
Fetches start in every cycle in which the cache of their class has room.
A fetched entry that is not expired and finds the cache full sets the read
pointer back to itself and drops the younger fetch of its class in flight.

The first version held the pointer at F - 2 after a reset as well. The
neighbor unit bench syncs without a flush and takes status records of
frames before the sync, and `test_first_superframes_after_sync` failed on
all five settings (codes 3 in superframe 205 where 0 is due), so a reset
alone walks the whole table again.

## Runs

Each new top-level case was run on the RTL of 8f69fcb (from a copy of that
tree, with the same build folder) and on the mended RTL.

| Case | 8f69fcb | Mended |
|---|---|---|
| `relay_edge_link_lost` | 48 superframes of output 1 wrong, the first (313) with codes 0 where 3 are due | pass |
| `relay_expiring_queue` | superframe 305 with two hits and code 2 where three hits and code 0 are due, `RELAY_DISCARD` one priority discard too many | pass |
| `relay_restart_after_load` | 31 superframes of each output wrong, hits missing; `RELAY_DISCARD` 0x00240000 on both sides where 0 is due | pass |

On the final RTL `pytest -n 3 tests/top` passed 56 of 56 in 6 min 55 s
(41 design cases, 7 reset cases, 8 bench self-checks, with both images
built), the neighbor unit tests 47 of 47 (15 in `test_neighbor_link_sender.py`
and 32 in the other four files), and `make lint-top` and
`make check-docs` were clean. The model and its tests were not changed and
not run.

Probes, not kept as cases:

| Probe | Model | RTL |
|---|---|---|
| two hits, 12 expired entries, then more hits | three hits in superframe 305 | the same, pass |
| the same with 13 and 14 expired entries | three hits | two hits |
| the two 64-seed frames of `r6_back_to_back`, a load 50 frames later | `SEED_DROP` 0 | 32 |
| `PIN_OFFSET` 38, `SEND_WINDOW` 25, `link_left` held to 900 ns | frame 1340 without the hit | the hit written |
| the same with `link_left` held to 1,000 ns | pass | pass |

Busy rose 8.05 ns after the start of frame *F* + 5 in the seed-drop probe
(`core_phase` 0) and 12.05 ns after it at the shifted sync of
`r8_sync_and_core_reset` (phase 1), where the model expects the start of
*F* + 5 within its 100 ns tolerance.

Out of context, one neighbor link, with the flags of
`flow/ooc/neighbor_link.sh`. The 8f69fcb column is a rerun of that tree's
netlist on seed 1 only, the last column `make ooc-neighbor_link` on the
final RTL.

| One link | 8f69fcb, seed 1 | Final, seeds 1 to 3 |
|---|---|---|
| LUT4 + 2 CCU2C (Yosys) | 3,708 | 3,737 |
| `TRELLIS_COMB` after packing | 4,580 | 4,613 |
| Flip-flops | 2,069 | 2,061 |
| DPR16X4, DP16KD | 74, 1 | 74, 1 |
| `core_clock` (MHz) | 120.47 | 128.60, 125.71, 122.99 |
| `link_clock` (MHz) | 154.34 | 172.38, 175.07, 160.21 |

    seed 1   core_clock    128.60 MHz (target 167)  FAIL  relay.priority_sequence -> relay.priority_cache[0]
    seed 2   core_clock    125.71 MHz (target 167)  FAIL  flushing -> relay.priority_cache[0]
    seed 3   core_clock    122.99 MHz (target 167)  FAIL  flushing -> relay.normal_cache[0]

The mends cost about 33 LUT positions and save 8 flip-flops per link,
about 66 and 16 for the two links of an image. The relay is in the core
clock, and the core clock stays inside the range of the earlier runs
(119.90 to 130.82 MHz). The link clock, which the mends do not touch,
moves with placement (154.34 MHz for the old netlist on seed 1 here
against 175.87 in the run of 2026-12-23). Both clocks miss their targets
as before. The full images were not synthesized again.
