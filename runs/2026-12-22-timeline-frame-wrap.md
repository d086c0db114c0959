# Frame Count Wrap

## Cause

The frame timeline counted frames modulo 2^24, while the specification,
section 2.2, counts them modulo 15 x 2^20. Past frame 15 x 2^20 - 1 the
board went on counting where the digitizers, the neighbors and the
trigger distribution start again at 0, so a sync in step with the
distribution no longer matched and started a flush. At 2^24 the map
store restarted its superframe count at 0 while the link board time and
the relay ran on, which breaks the relay's superframe grid.

## Fix

The timeline counts frames and core cycles modulo 15 x 2^20 and keeps
every frame number that it gives out below that. Units that only add to
frame numbers and compare them now compare the low 20 bits (core band
sequence, engine capture count, map store distances), and the units that
divide a frame number by 5 after a load (link board time, map store,
relay) step from 15 x 2^20 - 1 to 0. The map writer restores the frame
of a record from before the wrap below 15 x 2^20, and its 2^24 quotient
correction is gone, because 15 x 2^20 / 5 is a multiple of 2^19. The
timeline's own superframe outputs, which nothing read, were removed.

## Runs

The top-level case `frame_wrap` loads a count that reaches the wrap 75
frames after the first frame with hits. The digitizer headers and neighbor
superframes of the stimulus are rewritten for that count, so both sides
run the shifted grids. It sends two hits a frame through the wrap, a
shower split by it, edge hits on both sides of it, and a sync 24 frames
after it that matches the wrapped count. Each row below is one run of
the case on the working tree (Verilator, barrel), with the named files
taken back to commit 11b7a23.

| RTL | Result | First difference |
|---|---|---|
| as fixed | pass, 1,504 of 1,504 words, 298 superframes each side | none |
| every file before the fix | fail | frame 15728611, flush word after the sync, `SYNC_MATCH` 0 against 1 |
| core and engine before the fix | fail | frame 15728639, the last frame before the wrap |
| map store, map writer and relay before the fix | fail | frame 15728589 and superframe 3145728 on both neighbor outputs |
| link board time before the fix | pass | none |

```
trigger words: 1504 expected, 1504 matched, 0 wrong or missing
neighbor output 0: 298 superframes compared, 0 wrong
neighbor output 1: 298 superframes compared, 0 wrong
counters: 16 compared, 0 wrong
```

The link board time's old step is not seen, because the link side runs
its time on by itself while the core derives it again, and the derived
value is the one it ran to. The step is kept, so that the time is not
derived again at every wrap.

## Not checked

No case reaches the wrap with the stimulus grid of a sync at frame 8,
because the count needs 503 ms to get there. Readout events, which carry
frame numbers, are not built.
