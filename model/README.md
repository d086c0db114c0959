# corrientes_model

`corrientes_model` is the bit-exact reference model of the delayed-cluster
trigger board. It reads the stimulus of the corrientes-l1t Unit Interfaces,
section 6, and predicts the result that the top-level testbench compares:
the trigger word of every released frame with its release time, the trigger
link state, `busy_out`, the superframes sent to both neighbors, the counters
at the end of the run, the UDP payload of every readout event sent and the
answer frame of every ARP, echo and register request. A debug
section adds the seeds, clusters, link validity and halo codes of every
frame, the lock and loss events of every link, and every `COMMAND` write
with its time and whether it came through the host port.

The package needs Python 3.11 and numpy.

## 1 Structure

The modules follow the board, and each rule of the specification sits in
one function that can be read against its section.

| Module         | Unit                                   | Specification sections |
|----------------|----------------------------------------|------------------------|
| `formats`      | word formats, check codes, inverses    | 3.3, 4.2, 7.2, 8.1, 9.3 |
| `timing`       | slot, frame and superframe arithmetic  | 2, 3.6, 3.7, 4.4, 4.5  |
| `commands`     | command receiver, sync, flush, epochs  | 8.1 to 8.4             |
| `registers`    | register map, configuration loads      | 10                     |
| `digitizer`    | lane bit streams and link receivers    | 3.4 to 3.7             |
| `neighbor`     | relay and neighbor receiver            | 4                      |
| `mapstore`     | map entries, first hit, overrun, flush | 3.6, 5                 |
| `clustering`   | seeds, window capture, quantities      | 6.1 to 6.7             |
| `engines`      | engine queues and drain deadline       | 6.9                    |
| `trigger`      | candidate choice, words, release       | 6.8, 7                 |
| `readout`      | events, readout buffer                 | 9.3, 8.5               |
| `host`         | frames, ARP, echo, register protocol   | 9.1, 9.2, 10           |
| `board`        | board timeline, busy, counters, result | 8.5 to 8.7             |
| `stimulus`     | stimulus builder for tests             |                        |
| `twoboard`     | two boards joined across an edge       | 4.6                    |

Digitizer lanes are modelled bit by bit. Each lane's stream is built from
the words of its link, lane events are applied to it (slips, stuck and down
intervals), and the receiver cuts words at its own alignment, so a slip
produces exactly the garbage that the RTL sees. Neighbor lanes are modelled
bit by bit too. The receiver samples the nearest lane bit at each of the
36 offsets of its window, looks for the training pattern at every offset
during a search and reads the whole superframe at its kept offset, so a
cable delay, a down interval or a one-bit slip gives the bits that the
RTL sees. Superframes on the lane are whitened, and every model output
and input superframe is given as lane bits.

## 2 Running

The command below runs one stimulus.

```
cd model
python -m corrientes_model STIMULUS.json -o ../build/model/RESULT.json
```

Tests build stimuli with `corrientes_model.Stimulus` and call
`corrientes_model.run(stimulus.to_dict())`, or `run_pair(left, right)` for
two boards. `python model/selftest.py` runs the smoke checks, and
`--load` adds a 100 us run at 250 M hits/s (about 3 s). The option
`--plant` with `crc4`, `order`, `idle`, `flush`, `relock` or `status`
breaks the model on purpose, and at least one check must then fail.

## 3 Stimulus conventions

The first sync must have its start bit at board time 32 *F* for payload
*F*, so that stimulus time and board time agree. Digitizer slot *S* begins
at 80 *S* / 3 + 4 `PIN_OFFSET` ns, where `PIN_OFFSET` is the value in
`registers`. A later write of `PIN_OFFSET`, or a sync that shifts the
count, moves only the board's expectation, not the digitizers.

Three optional fields extend the stimulus for the neighbor links:
`neighbor_cable_ns` ({"0": ns}), `neighbor_pin_offset` ({"0": ref
cycles}, default the board's own) and `neighbor_slip` ({"0": [[t_ns,
bits], ...]}, bits +1 to repeat a lane bit and -1 to drop one at t_ns).
Superframe *q* of the neighbor arrives at 160 *q* + `NB_TX_LAG_NS` + 4
offset + cable ns, with `NB_TX_LAG_NS` = 146.67 ns. A superframe that
`neighbor_in` does not give is that of a neighbor with code 0 for every
frame and no hits from the start bit of the first sync on, and all zeros
before it.

The optional field `host_in` ([[t_ns, hex], ...]) lists the Ethernet
frames that the host sends, each from its destination address through its
FCS, with t_ns the start of its preamble (seven bytes 0x55 and 0xD5). The
result field `host_out` ([[t_ns, hex, [offsets]], ...]) lists the board's
answers in sending order, each with the end time of its request and the
byte offsets whose value the model does not fix (a counter read within
1 us of a change of the counter, `MDIO_STATUS` and the monitor range, and
then the FCS). The register builders of `host` (`ethernet_frame`,
`udp_frame`, `arp_message`, `icmp_echo`, `register_payload`) build them.

Note that every link searches its alignment after power-up, so digitizer
links lock 42.24 us and neighbor receivers 87 us (superframe 544 after a
sync at frame 100) into a run at the earliest. Frames before 2,720 have
an invalid halo, so the model tests run to frame 2,800 and later.

## 4 Decisions of the model

The specification leaves some instants and depths to the RTL, and is
silent on a few behaviours. The model takes the values below from the RTL
unit named, or fixes them itself, so that the specification can take them
over. The constants are in `timing.py`.

| Constant                     | Value                      | Fixed by           | Use                                                                          |
|------------------------------|----------------------------|--------------------|------------------------------------------------------------------------------|
| `NB_TX_LAG_NS`               | 146.67 ns (22 link cycles) | specification 4.3  | superframe send time after 160 *q*                                           |
| `DIG_RECORD_NS`              | 136 ns (17 core cycles)    | `digitizer_link`   | digitizer hit or status at the map store port after its slot ends            |
| `NB_RELEASE_CYCLES`          | 56 core cycles             | specification 4.5  | halo record slot s of superframe q at the map store port in core cycle 20 q + 56 + ceil((PIN_OFFSET - core_phase) / 2) + s |
| `DIG_CROSSING_NS`            | 86.67 ns (13 link cycles)  | `digitizer_link`   | slot end to the record in the crossing FIFO, lost at an earlier link reset   |
| `WORD_FORM_NS`               | 52 ns                      | `trigger_link`     | trigger word formed ahead of its first bit, old-count words run on this long (56 ns on phase 1) |
| `DIG_TIME_CROSSING_NS`       | 74 ns                      | model              | board time at the digitizer receivers after the start of its superframe (70 to 78 ns measured) |
| `DIG_SEARCH_MARGIN_NS`       | 200 ns                     | specification 3.5  | first search at the first header P with 640 P + 4 PIN_OFFSET + 200 ns >= 160 q |
| `MAP_WRITE_NS`               | 32 ns (4 core cycles)      | `map_store`        | status table and map RAM written after the record reaches the port           |
| `STATUS_READ_NS`             | 296 ns                     | specification 5.3  | status of frames *N* - 1 to *N* + 1 read after the map read of *N* starts    |
| `MAP_READ_MAX`               | 72                         | specification 11   | larger `MAP_READ` values miss every release                                  |
| `CODES_TAKEN_NS`             | 40 ns (5 core cycles)      | specification 4.6  | after the start of the map read of *M* + 1, when a comparison across a tile edge with its earlier hit in frame *M* takes the early and sent halo codes |
| `DROP_COUNT_CYCLES`          | 18 core cycles             | `engine`, `cluster_queue` | after the map read of *N* + 2 starts, when the first seed drop of frame *N* on an engine is counted, the others one a cycle later |
| `NB_SEARCH_SETTINGS`         | 16                         | specification 4.5  | training superframes of a neighbor search, one delay setting each            |
| `NB_TIME_ARRIVAL_NS`         | 40 ns                      | model              | board time of a load at the neighbor receivers after the start of its first grid superframe (36 to 46.7 ns in specification 4.5) |
| `NB_WINDOW_BITS`             | 36                         | specification 4.5  | receiver window, opening `NB_WINDOW_EARLY_NS` = 3 ns before the expected start |
| `UNSYNCHRONIZED_SNAPSHOT_NS` | 1000 ns                    | `frame_timeline`   | configuration snapshots while unsynchronized, from the end of the core reset |
| `PLL_LOCK_NS`                | 4000 ns                    | model              | PLL relock after the reference returns                                       |
| `HISTORY_FRAMES`             | 256                        | model              | cluster and hit history of the readout                                       |
| `READOUT_BUFFER_WORDS`       | 4096                       | model              | readout buffer, 32-bit words                                                 |
| `BUSY_TOLERANCE_NS`          | 100 ns                     | model              | uncertainty given with each busy edge                                        |

The map store writes a record four core cycles after the record reaches
its port, and its relay output follows the port by six cycles. The
model's relay works from arrival slots, so the relay latency does not
enter it.

The rules below are the model's own where the specification says nothing.

* A full digitizer search takes the lane word alignment from header 24
  (*P* + 65), while the chosen delay is applied, and checks it at header
  24 (*P* + 66).
* A search whose lock header fails any check, the period count and the
  synchronized check included, starts again, as section 3.4 reads. Only a
  link that was locked and lost keeps its alignment (section 3.5).
* The neighbor lane has no eye in the model, so every delay setting of a
  search sees the same bits and the search applies setting 7 of a clean
  run. The receiver samples the lane bit whose start is nearest to each
  of its bit periods.
* The map writers form every entry with the configuration of the last
  load, so the seed-eligible and pattern bits and the corrected time of a
  frame never mix two settings. The first hit of a tower in a frame is
  kept in the order in which the records reach the map store port. The
  relay takes the same records, so it keeps the same first hit and
  discards what a flush discards.
* `DOUBLE_HIT` and `HALO_DOUBLE_HIT` are given under `counters` in the
  debug section, not with the other counters, because the register bank
  does not yet pass them to the testbench, which compares every counter
  of the result.
* A hit is an overrun if it reaches the map store port at or after the
  start of the map read of its frame, as in the map store. A status record
  is written `MAP_WRITE_NS` after it reaches the port, and one written
  after its read time reads as missing.
* The overrun test compares the port arrival with the read strobe, so the
  model drops halo hits only for `MAP_READ` below 63, while section 11 of
  the specification, which counts the four cycles of the write, bounds it
  at 67.
* A trigger word whose first bit leaves before a load follows the old
  count, even if the load falls inside the word. A sync that moves the
  frame phase can then give two overlapping words, both of which are
  listed. A word that a core reset or a clock loss would cut is not sent.
* A frame that is read but never released, because a load, a core reset
  or the end of the run comes first, still has its seeds drained, and
  each drop is counted in `SEED_DROP` unless the engines have emptied
  their queues before it is counted. A load empties them when the capture
  count of the new count reaches them, 16 core cycles after its first map
  read, which starts in the first cycle after the effect cycle whose read
  count is a frame start. A drop reported in that cycle is still counted.
  A core reset is asserted at once, so a drop whose count falls on the
  first core clock edge at or after its start is lost as well.
* At a load while the board is synchronized, the neighbor receivers number
  a superframe by the old count if its window opens before the new count
  arrives, and by the new count otherwise, and keep their lock, alignment
  and search. The final span is taken over the superframes in the order
  decided, since the last `link_right` reset, so it runs on across a load
  and across a span without board time.
* A slip that inserts a bit repeats the bit before it.
* A sync counts as matching if the running count is active when the word
  has been received (start bit plus 128 ns).
* A register request is executed when the last byte of its frame has
  arrived, with the register contents of that instant, and a network
  register write takes effect for frames whose preamble starts after it.
  A request is lost if a control reset covers that instant or an rgmii
  reset overlaps its frame.
* Events are sent only while the host MAC address is known; an event whose
  sending starts without one is left out of `events` and counted in
  `EVENT_DISCARD`. The host counters, `DOUBLE_HIT` and `HALO_DOUBLE_HIT`
  are given under `counters` in the debug section.
* An event whose frame an `rgmii_tx` reset cuts is sent again whole after
  the reset and counted once in `EVENT_SENT`, when its last byte has been
  sent.
* A reset bit of `COMMAND` resets its domain for 1,024 ns from the write.

## 5 Rate study

`python model/rate_study.py` runs the model at the rated 250 M hits/s
with uniform and clustered arrivals and writes its figures to
`build/model/rate_study.json`. It takes about two minutes on three cores.
The digitizer links and the edge relay are run over long streams with the
model's slot rules in numpy and the model's own relay composer, and a
whole pair of boards is run through the model over 1 ms, which also checks
that the long-stream method gives the model's late counts and relay
discards exactly. `--plant tag` breaks the tag rule of the long-stream
method, and the run must then fail.

`python model/check_strength.py` works out, with numpy over all 65,536
superframe numbers, how often the neighbor check passes on an idle stream
received with a wrong count (offsets 1 to 400 and 2^9 to 2^15) or slipped
by one bit, the figures of specification section 4.7 (about 10 s).

## 6 Left out

The model does not cover histograms, the scope, the MDIO data, the receive
buffer (no `RECEIVE_OVERFLOW`) or the frames that an rgmii reset cuts,
whose whole resends are in its output. The learnt host MAC address is taken from frames as they end,
without the delay of the crossing into the transmit domain. Map tags are not aliased, because the scrub clears
every stale entry long before its tag could match again. Busy edges and
counter updates carry the tolerance given in the debug section, not an
exact time. Frame numbers are not wrapped at 2^24 inside the model, so the
superframe and header period counts that the RTL derives from a wrapped
frame number are not modelled across the wrap.

## 7 Known misses

Five checks of `selftest.py` fail, the same five on the model before the
input-rule and host port changes, and `selftest.py` is not part of
`make test`. The causes of two are known.

* `single cluster` expects no frame flag on frame 1,400, whose halo is
  invalid because the neighbor receivers lock only at superframe 544.
* `status read time` works out the halo status arrival with the former
  constants (60 ns send lag, 72 ns receive and write) and expects late and
  timely status to mix at `MAP_READ` 40. With the RTL's constants every
  frame's halo status is late at that setting.

`command line` finds no cluster of frame 1,350 in its event, and `load
and flush` and `relock after core reset` were not analysed.
