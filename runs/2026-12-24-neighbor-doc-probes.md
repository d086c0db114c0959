# Neighbor Link Probes for the Specification Text

## Cause

Four statements of the specification's sections 4.3 and 4.5 rested on
readings that the RTL did not confirm: the link clock edge that takes
the start of a superframe when it falls at *t*, the point at which board
time reaches the neighbor receivers, and what the 17th training
superframe does after a search that found the pattern nowhere. Each was
probed once on the committed RTL of 8f69fcb before the text was written.
No RTL or model changed.

## Runs

The neighbor link's unit bench (Icarus, link clock 50 ps behind its edge
clock, core clock on the grid) was run with `+link_phase` placed around
an edge at *t* = 160 *q* + 16 + 4 `core_phase`, superframe 210, pin
offsets 0, 2 and 17:

| Link edge against *t* | Offset from the first edge at or after *t* |
|---|---|
| -200 to -51 ps | 0 |
| -50 to -1 ps | -4 bits (the earlier edge) |
| 0 to +500 ps | 0 |

The bench's own 50 ps clock lag moves the boundary to *t* - 50 ps.

The top-level bench (Verilator, both dividers 50 ps) was run on a
stimulus built with `tests/top/cases.py` helpers: the first sync at
frame 8, then a loading sync shifted by 20 ns (5 ref cycles, which flips
`core_phase` and leaves the link clock phase at 0, an edge exactly at
*t*) and, as a control, by 40 ns (`core_phase` 0, no edge at *t*).

```
edge_top_20: neighbor output 0: 49 superframes compared, 33 wrong
  first mismatching superframe 23 ... the expected superframe was seen 4 bits (6.67 ns) away
edge_top_40: neighbor output 0: every superframe matched
```

Both runs also read `FLUSH_FRAMES` one below the model, because they end
inside the flush and the counter's snapshot lags the last flush word.

A probe module on the unit bench printed the rise of `time_valid` and of
the receiver's `arrival_valid`:

| `core_phase`, link phase (ns) | `time_valid` | `arrival_valid` |
|---|---|---|
| 0, 0 (nominal) | 33.38 | 40.05 |
| 0, 8/3 - 0.001 | 29.38 | 36.05 |
| 1, 10/3 (nominal) | 36.72 | 43.38 |
| 1, 6.66 | 33.38 | 40.04 |

Times are ns after the start of board superframe *q*.

A listed stream on the unit bench without the training pattern in the
16 training superframes of the first search (224 to 704) and with it
from 736 on locked at superframe 1248, the 17th training superframe
being the first step of a new search. With the pattern present only at
704, the last step, it locked at 736.

## Not checked

No top-level run placed a link edge between 0 and 2/3 ns after *t*,
which the bench's clocks cannot do, so no band beyond the edge exactly
at *t* was seen there. The model takes the edge at *t*, keeps no
neighbor lock across a load and decides a relock only from the first
superframe with board time; these differences are listed in the README.
