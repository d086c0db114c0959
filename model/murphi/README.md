# Map Store Murphi Models

## 1 Models

Two Murphi models check the frame-slot rules of the map store before its RTL is written. `make model` generates each verifier with rumur, compiles it with `cc -O2 -mcx16` and runs it for at most five minutes on three threads. A run passes only with exit status 0, the verifier's "No error found" and a state count. `make model-selftest` runs the seeded faults in `tests/cases/murphi/`, and each must stop with the counterexample named on its `-- expect:` line.

`map_messages.m` works at frame granularity. A digitizer link accepts hits and reports status at its check point, records cross to the map store with bounded delay, the timeline reads each frame at a fixed time, and a sync can load the count (starting a flush) or a core reset can drop it at any moment. A record that arrives in a state that does not expect it is an assertion failure. The properties are listed below.

| Property | Check |
|---|---|
| Ownership | an entry found for frame N was written for frame N by the link that owns the RAM |
| Data | with a valid status, a read of a used frame returns exactly the last hit that the link accepted for that tower and frame |
| Order | no record from before a count load reaches the map, no hit written after its frame's read, no hit accepted during a flush is seen in a used frame, status is written before its read |
| Alias | every entry is scrubbed or overwritten within the alias period |
| Progress | from every state the frame timeline can advance (rumur liveness) |

`map_pipeline.m` is one map RAM cycle by cycle. The write port takes, in priority order, the flush clear, a hit write and a scrub clear, each landing one cycle after its decision. The scrub decides liveness one cycle ahead of the port from that cycle's counters, drops its decision when it loses the port, and walks downward. The read port reads band k of the oldest live frame in cycle k of a frame, and the tag compare is applied to that data. The properties are listed below.

| Property | Check |
|---|---|
| Data | every read returns exactly the last hit accepted for that tower and frame |
| Order | no write lands on the address read in the same cycle, and no hit decided before a count load or during its flush is seen |
| Progress | the scrub issues a clear at least every ten cycles |

## 2 Size Mapping

The message model maps the design as follows.

| Quantity | Design | Message model |
|---|---|---|
| frame slots | 128 | 8 |
| tag bits, alias period | 7, 2^14 frames | 1, 16 frames |
| writers | 8 links, 2 halo sides | 1 link |
| towers per RAM and slot | 4 | 1 |
| send window | 1 to 28 frames | 1 frame |
| hit written after its slot | at most 240 ns after close | within the next frame |
| status written | check point, before the read | within the check-point frame |
| read of frame N | close + `MAP_READ` | start of frame N + 3 |
| live span | at most 58 frames plus 2 guard | 3 frames, no guard |
| header period | 20 frames | 2 frames |
| flush, first normal frame | 512 cycles, F + 132 | 4 frames, F + 5 |
| scrub rate | one address per free write cycle | one address per frame |

The pipeline model maps the design as follows.

| Quantity | Design | Pipeline model |
|---|---|---|
| frame slots | 128 | 3 |
| core cycles and bands per frame | 4 | 3 |
| towers per RAM and slot | 4 | 3 |
| RAMs | 72 | 1 |
| read of frame N | from a register-set cycle | during frame N + 1 |
| decision to write | 1 cycle, scrub 1 more for lookahead | same |
| guard | 2 frames | 0 |
| hit records per RAM | 0.3 per cycle | 1 per frame |
| flush clear | 512 cycles | 9 cycles |

## 3 Left Out

The message model has one writer. Writers own separate RAMs, FIFOs and status tables and share only the timeline, and the two-link version stopped at the five-minute limit with 9.6 million states explored and 1.8 million still queued. It has one tower per RAM, because two towers with one scrub clear per frame cannot clear a scaled pass within the 16-frame alias period, which is a property of the scaling and not of the design (512 free cycles plus 240 waiting cycles against 2^14 frames). Matching syncs, the halo status codes and the relay are not modelled.

The pipeline model leaves tag aliasing to the message model, so an entry is only current or stale. It has one RAM, so the crossing FIFOs, the link and status records are absent, and the hits arrive at the port directly. Hit rate bursts above one per frame are not covered, and neither is a guard above zero at this size (three slots leave one dead slot). The three-band version is the smallest in which the read of a frame outlasts the scrub's decision-to-write delay. A four-band version was not run.

## 4 Edge Exchange

`edge_exchange.m` is the exchange of edge hits between two boards at superframe granularity. Each board places its edge hits (energy none, normal or one of two priority levels, and the superframe in which each becomes eligible), and its relay composes one superframe after another: relay-late hits are dropped, queued hits past their deadline are discarded, one hit slot takes the oldest priority hit before any normal one (superframe 1 is a training superframe without a hit slot), and the code of the frame whose deadline it is goes with it, or 3 after a relay-late hit of the frame before. Each direction is a queue of two superframes. A superframe out of order, a hit outside its frame's relay span or a second hit of a halo tower is an error. Once both boards have received every superframe, each board decides the seeds of its edge column from its own hits, its halo and its codes with the ownership rule of the specification's section 4.6. The properties are listed below.

| Property | Check |
|---|---|
| Ownership | every edge seed decision equals the one made with the other board's actual hits, unless the seed carries the possible-duplicate flag |
| Single owner | no two adjacent hits across the edge are both seeds without the flag |
| Data | the halo holds exactly the hits that the other board sent |

`make model` runs it at one row over two frames and at two rows over one frame, where two hits of one frame already compete for a slot. One row over three frames stopped at the five-minute limit with 58.7 million states explored and 8.8 million queued. The model leaves out the lane (training, search, whitening and check), link loss and the validity part of code 3, the timing inside a superframe and the first-hit rule, which the unit testbench of the neighbor link covers. Hits of adjacent frames are taken as always within ``WINDOW`` of each other. The five seeded faults are sed scripts in `tests/cases/murphi/edge_*.sed`.
