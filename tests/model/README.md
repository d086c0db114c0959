# Model Tests

These tests check the bit-exact model `corrientes_model` against the
specification. Every expected value is worked from the specification's
rules, by hand or with a small calculation kept in the tests, and none is
taken from the model. The word formats have their own packers here
(`word_formats.py`, and `net_formats.py` for Ethernet frames, whose FCS
comes from `zlib`), the relay has its own composer (`relay.py`), and the
slot and superframe arithmetic sits in `timeline.py`. The model is imported
from `model/` of the repository by `conftest.py`.

## 1 Running

The suite runs in about four minutes on one core, or under two minutes
with one pytest process per file side by side.

```
python3 -m pytest tests/model
```

Each model run writes its stimulus and result as JSON under
`build/modeltests/`, named after the scenario, so a failing case can be
rerun with `python -m corrientes_model`.

## 2 Runs and Timing

A run loads frame 100 with the first sync at 3,200 ns. Digitizer links and
neighbor receivers search their alignment after power-up. A neighbor
receiver locks at superframe 544 and its halo is valid from frame 2,720,
so cases that need valid links are placed at frame 2,800 (90 us) or
later. Cases run at `MAP_READ` 72, the default. Cases of one
run sit 4 frames apart (clustering) or 40 frames apart (links and relay),
so that no case reaches into the windows or validity span of another.

## 3 Files

The test files are listed below with the sections that they check.

| File                 | Sections                                   | Content                                                         |
|----------------------|--------------------------------------------|-----------------------------------------------------------------|
| `test_formats.py`    | 3.3, 3.6, 4.2, 7.2, 8.1                    | hand vectors, idle words and slips, key bit, CRC by division    |
| `test_model_api.py`  | 3.3, 4.2, 4.6, 7.2, 8.1                    | model packers and builder against the vectors, pair helper      |
| `test_links.py`      | 3.4 to 3.7                                 | lateness, validity, loss, relock, stuck lane, full search       |
| `test_clustering.py` | 5.1, 6.2 to 6.8                            | seeds, capture, mean time, flags, endcap cuts, candidates       |
| `test_input_rule.py` | 3.6, 6.3 to 6.5, 10                        | close pairs, second hits, edge showers, configuration loads     |
| `test_host.py`       | 8.6, 9.1, 9.2, 10                          | ARP, echo, register replies and errors, counters, resets        |
| `test_neighbor.py`   | 4.2 to 4.5                                 | exact relay superframes, discard codes, tag range, lock, loss, release slots, one direction down, lock through a load |
| `test_neighbor_check.py` | 4.2, 4.5, 4.7, V1                      | training pattern at every window offset on idle, quiet and loaded streams, slips, wrong count |
| `test_timeline.py`   | 11, interface section 3                    | halo write times and the `MAP_READ` range, both range ends in the model, register table |
| `test_release.py`    | 2.4, 8.1, 8.2, 8.4                         | release instant, load and first flush, rejected commands        |
| `test_review.py`     | R1, R2, R4 to R6, R8 to R10, R12, V2, V6, 8.4, 9.3 | review cases, edge bursts on both edges, flush discard, accepts while busy |
| `test_resets.py`     | 8.1, 8.6                                   | core and link_left resets in mid-traffic                        |

## 4 Known Misses

No model test is an expected failure. The nineteen halo timing misses
of the former neighbor protocol pass since the model follows section 4
of the specification and the cases run past the halo lock at
`MAP_READ` 72.

## 5 Questions on the Specification

The points below are open or unclear in the specification. Each test that
depends on one uses the reading given here.

1. **Time axis after a second sync (units section 6).** Stimulus and
   result times are taken in the axis fixed by the first sync. After a
   sync with payload *F* at start bit *t*, frame *N* begins at
   *t* + 32 (*N* - *F*) and its release moves with it.
2. **Lock time at power-up (3.4, 4.5).** The specification does not say
   when the link domains leave reset in a run. The tests take them out of
   reset at power-up, so every link is valid from frame 1,500 and every
   halo side from frame 2,720, and no link can be valid for a frame up to
   20 x 66 = 1,320.
3. **First word after the first sync (8.4).** With no old count, the
   tests expect the first word to be the first frame released at or
   after the load (start bit + 160 ns), and `FLUSH_FRAMES` to count every
   flush word from there.
4. **Event byte order (9.3).** The event fields are read big-endian, as
   the register protocol of 9.2 states.
5. **Event latency.** No bound is given for the time from an accept to
   its event. The tests run 20 us past the last accept.
6. **Tower map prescale (9.3).** Which accept carries the first tower map
   is not stated. The tests set `TOWER_MAP_PRESCALE` to 1.
7. **Accept at the end of a control reset (8.6).** An accept whose start
   bit falls at the instant the reset ends is taken as arriving after the
   reset and must produce an event.
8. **Loss slot of a domain reset (8.6).** The slot at which a link_left
   reset counts as a loss is not stated. The test starts the reset inside
   a slot that is no frame's check slot, and a check slot whose record is
   still in the 86.7 ns crossing at the reset counts as lost.
9. **Inserted bit of a slip (3.3, units section 6).** The value of an
   inserted bit is not stated. The claim that a one-bit slip in idle
   words always gives a broken idle word holds when the inserted bit
   repeats its neighbor, which is how the format test emulates it. An
   inserted bit of the opposite value can put a 1 into the energy field
   (link 0, lane 0, a 1 inserted at a word boundary gives 32'h10008255,
   energy 4).
10. **Sync shifted by 8 ns (3.4, 8.4).** Headers then arrive 8 ns from
    their expected time, inside the 20 ns of the count check, so the
    links stay locked through the flush. The flush tests rely on this.
11. **Signed registers in the stimulus.** `TIME_OFFSET` and
    `HALO_OFFSET` are written as signed integers.
12. **Superframes without a count (4.4, units section 6).** A board
    without a frame count has no superframe number, and the result lists
    no superframe for that time. The code-3 test therefore reads the
    superframes after the first sync whose frames precede the earliest
    possible lock.
13. **Neighbor gap (4.3).** The halo-loss test clears bits 89 to 6 of
    superframe *q* and picks a *q* whose check then fails, because
    cleared bits of a whitened superframe pass the check one time in
    four.
14. **Search after a failed training superframe (4.5).** The search that
    a failing training superframe starts uses the next training
    superframe as its first, which the specification now states.

## 6 Checks Seen Failing

The plugin `corruption.py` alters the model's result, the tests' own
check code or the model itself before the tests read it, and each of its
modes must make tests fail.

```
CORRUPT=release PYTHONPATH=tests/model python3 -m pytest tests/model -p corruption
```

The counts below were seen out of 227 tests (228 for `crc`), each mode run once over the
whole suite. `live_config` was not run on this suite and keeps its figure
from the suite of 159 tests. A strict expected failure that passes under
a mode counts as failed.

| Mode            | Corruption                                              | Failed |
|-----------------|---------------------------------------------------------|--------|
| `release`       | every release time 4 ns late                            | 20     |
| `candidate_bit` | bit 24 of every candidate sum flipped, CRC redone       | 34     |
| `invalid_flag`  | invalid-link flag cleared, CRC redone                   | 20     |
| `crc`           | CRC register of the tests' packers stuck at 0           | 103    |
| `boundary`      | model takes the frame-N + 1 hit first as boundary hit   | 4      |
| `double_hit`    | model map writers let a later hit replace the first     | 4      |
| `live_config`   | model domains read the live registers, not the snapshot | 2      |
| `request_check` | model checks register types before unmapped addresses   | 1      |

`live_config` defeats the result cache and takes about four minutes on
the former suite.
