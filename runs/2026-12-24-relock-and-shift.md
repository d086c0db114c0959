# Neighbor Relock and Trigger Shift

## Neighbor relock after a core reset

After a core reset the neighbor receiver keeps its alignment and waits
(state `WAIT`) for a training superframe. It took the first training
superframe decided after board time returned, also one whose window had
opened before the time arrived. The pattern match of that window was
formed without board time, so the superframe failed and the receiver
dropped the alignment and searched again, about 87 us with the halo
invalid. With `PIN_OFFSET` 16 or more, the window of superframe *q* - 1
opens just after the time arrives, and a training superframe there
locked the receiver a training period before the model.

The receiver now keeps the number *q* of the first board superframe
whose time arrives, and for four board superframes marks every
superframe numbered below *q* as early. `WAIT` neither locks nor
searches on an early superframe, and its records are not taken. The
specification's section 4.5 states the rule, which the model already
followed.

The three `halo_relock_*` cases were written from the specification
without the mended RTL.

| Case | 2307ae8 | d10f0c9 |
|---|---|---|
| `halo_relock_straddling` | full search, frames 3040 to 3043 flagged invalid, `STATUS` lock bits clear | pass |
| `halo_relock_window_after` | relock at superframe 576, frames 3006 to 3039 valid | pass |
| `halo_relock_at_return` | pass | pass |

    halo_relock_straddling, 2307ae8
    - first mismatching frame 3040, release 99272 ns
      expected 000000000000000f frame[3:0]=0 count=0 flags=-
      seen     0010000000000004 frame[3:0]=0 count=0 flags=invalid_link
    - counter STATUS: expected 261889, seen 65281

The same stimulus run on to frame 5620 on 2307ae8 showed the halo valid
again from frame 5600, after a lock at superframe 1120 = 608 + 512.

## Trigger link at a change of the two-bit shift

The shifted lanes take the low two bits of each lane's group from the
cycle before. Those bits were taken in every cycle, also while the shift
was off, so at a load that turned the shift on, the last two bits of the
old word went out again, with `trig_clk` low, just ahead of the first
new-count word. They are now cleared while the shift is off.

The unit bench gained a run of 14 loads, one for each spacing of 1 to 7
cycles in each direction, with the last two bits of every pair forced to
01, 10 or 11, and every sample outside words checked to be 0. On 2307ae8
it failed at the one load that puts the new word right after the old:

    ERROR 1243000: data 1011 not zero between words
    ERROR 1245000: data 0110 not zero between words
    shift loads: 14 loads, 1 tight, 800 data samples, 160 samples between words

It passes on a8d05b9. The clock lane takes the same mend, but the last
nibble of 16'hFF00 is 0000, so a repeat there does not show at the pins.

## Timing

One neighbor link out of context (`make ooc-neighbor_link`), seeds 1 to
3. The relock rule alone lowered the link clock on seed 3 to 157.38 MHz,
on a path from `time_age` through its compare with 31 into the resets of
the search registers. That compare is now registered a cycle ahead
(`time_ready`, equal to `time_age == 31` in every cycle, which a
simulation check reports otherwise; it was seen to fire with the bound
planted at 29).

| Version | Core clock (MHz) | Link clock (MHz) | `TRELLIS_COMB` | FF |
|---|---|---|---|---|
| 2307ae8 (run record 2026-12-24-relay-pass) | 125.82, 127.60, 127.23 | 172.00, 179.89, 178.03 | 5,061 | 2,180 |
| relock rule, d10f0c9 | 122.06, 123.44, 118.69 | 175.59, 171.26, 157.38 | 5,078 | 2,200 |
| `time_ready`, b48e5d3 | 123.56, 127.75, 123.29 | 180.93, 187.83, 171.82 | 5,066 | 2,201 |

    seed 1   link_clock    180.93 MHz (target 200)  FAIL  receive.ended_bits -> receive.broken_slots
    seed 3   link_clock    171.82 MHz (target 200)  FAIL  receive.data_number -> receive.ended_good
    seed 3   core_clock    123.29 MHz (target 167)  FAIL  release_valid -> relay.normal_cache[0]

The core clock paths are in the relay, which did not change, so its
spread of 118.69 to 127.75 MHz between the runs is placement. Both clocks
miss their targets as before (README known issue 8).

## Checks

The neighbor unit tests passed 47 of 47, and the trigger link unit tests
10 of 10, on b48e5d3. `make fourstate` passed 3 of 3 in 4 min on
b48e5d3, beside the CI run below.

`.ci/run` on a clean clone of b48e5d3 with an empty `HOME` passed in
22 min 47 s: other suites 689 passed and 1 strict expected failure in
7 min 27 s, top level 87 passed in 13 min 22 s, 5 of 5 planted faults
caught, 114 crossing groups with 0 errors in each image, and the fit gate
on its 2 listed misses.

| Image | LUT positions | Share of device | FF | EBR | Multipliers |
|---|---|---|---|---|---|
| Barrel | 84,941 | 101.6 % | 59,576 | 165 | 96 |
| Endcap | 89,434 | 106.9 % | 58,408 | 161 | 96 |

    barrel   TRELLIS_COMB     84941 / bar   62000  listed miss
    endcap   TRELLIS_COMB     89434 / bar   62000  listed miss
    fit_gate: every resource within the bar or a listed miss (2 listed)

Against tree 8573450 (run record 2026-12-24-relay-tree-checks) the images
grew by 106 and 124 LUT positions and 43 flip-flops each. Neither was
placed, since both exceed the device (README known issues 1 and 19).
