# Relay Queue Pass

## Cause

The relay's block RAM queue dropped an expired entry only when the entry
had been fetched, at most one fetch a cycle for both classes together.
A fetch into a full cache was refused, and the read pointer went back to
it. Between two compositions (20 core cycles) about 12 expired entries
could leave ahead of the next sendable one. With more, a superframe went
out with an empty hit slot while an eligible hit waited, and that hit
left late or expired.

## Fix

Each class has its own block RAM, and the deadline tag of every queued
entry is also kept in distributed RAM (`neighbor_relay_pass.v`). There
are two copies of eight banks, indexed by sequence number modulo 8. One
copy is read at the block of the read pointer and the other at the block
after it, and the compares are registered. The pointer passes the
expired entries of its block in one cycle and counts them as discarded.
A live entry is fetched only while the cache has room for it and for the
fetches in flight, so the refused fetch and its rewind are gone. The bound
is derived in specification section 15.3: a full queue is passed and the
cache refilled 15 cycles after a composition.

## Cases

`relay_expiring_burst` has 22 normal entries expiring together.
`relay_expiring_mass` has 31, the most that one composition can have
with `SEND_WINDOW` at most 28. `relay_expiring_interleaved` has expired
and live runs of 1 to 9 entries in both classes. All three were written
from the specification, without the new RTL, and run on the RTL of
9853599 and on the mended RTL.

| Case | 9853599 | Mended |
|---|---|---|
| `relay_expiring_burst` | superframe 305 wrong | pass |
| `relay_expiring_mass` | 3 of 330 superframes wrong | pass |
| `relay_expiring_interleaved` | 1 of 323 superframes wrong, `RELAY_DISCARD` one too many | pass |
| `relay_expiring_queue`, `relay_edge_link_lost`, `relay_restart_after_load` | pass | pass |

    relay_expiring_mass, 9853599
    neighbor output 0: first mismatching superframe 321, sent at 51506.667 ns
      expected ... hits=[row 0 35 MeV tag 29 t 46; row 0 7 MeV tag 30 t 0; row 0 25 MeV tag 31 t 42]
      seen     ... hits=[]

The neighbor unit tests passed 47 of 47 on the final RTL. A simulation
check stops the run when a fetched entry finds its cache full. It was
seen to fail once: with the room limit raised from 3 to 4 in a copy of
the tree, the unit bench stopped on `FATAL ... relay: fetched entry finds
its cache full`.

## Timing

One neighbor link out of context (`make ooc-neighbor_link`), seeds 1 to
3. Each version below was run in turn, and the next one was built after
reading the previous one's critical path.

| Version | Core clock (MHz) | Worst path | `TRELLIS_COMB` |
|---|---|---|---|
| 9853599 (run record 2026-12-24-relay-defects) | 128.60, 125.71, 122.99 | sequence to cache | 4,613 |
| combinational pass, shared RAM | 93.63, 87.95, 89.79 | read pointer through the tags into the discard counters | 4,850 |
| registered compares, one RAM per class | 116.39, 116.46, 118.79 | read pointer and tail to the registered compares | 5,038 |
| tail taken as live, registered discard sums | 115.22, 113.56, 120.35 | block match and count subtract on the pointer path | 5,045 |
| block select and passed count registered (final) | 125.82, 127.60, 127.23 | sequence to cache, as at 9853599 | 5,061 |

    seed 1   core_clock    125.82 MHz (target 167)  FAIL  relay.normal_sequence -> relay.normal_cache[0]
    seed 2   core_clock    127.60 MHz (target 167)  FAIL  relay.priority_pass.in_after -> relay.priority_read
    seed 3   core_clock    127.23 MHz (target 167)  FAIL  relay.priority_sequence -> relay.priority_cache[0]

The final link has 2,180 flip-flops, 106 `DPR16X4` and 2 block RAMs, and
its link clock reaches 172.00, 179.89 and 178.03 MHz. The pass costs
about 450 LUT positions a link, 900 an image, of which 192 a link are
the 32 tag RAMs. The core clock stays in the range it had before and
misses its target as before.
