# Map Writers, Kept-Hit Tables

## 1 Cause

Each map writer kept only {valid, frame mod 128} of the last kept hit of
each tower in a small distributed RAM. A hit of another frame between
the first and the second hit of frame *N* replaced that record, so the
second hit was not seen as one and was written over the first. With hit
A of frame *N* (1,000 MeV, time 10), hit B of frame *N* + 1 (900 MeV,
time 20) and hit C of frame *N* (500 MeV, time 30) twelve slots after A,
the board clustered frame *N* on C with `DOUBLE_HIT` at 0, while the
relay and the model keep A and count C.

## 2 Fix

The map RAMs have no free read cycle, because the four band reads of a
frame fill each read port, so the check cannot read the entry that a hit
would replace. Each writer now keeps a table of kept hits in one more
DP16KD, addressed like its map RAMs. Its word holds the tag of the last
hit written to the address and one bit per RAM of the group. The table
is read from the record port, answers in stage 2 through the block's
output register, and is written at the end of stage 3, cleared by the
flush clear and the scrub like the entries. The words of the three
records ahead, written after the read, are passed on from the pipeline,
and a hit checked within two cycles after a flush clear finds its word
clear. The last-kept-frame RAM and its sweep are gone.

The first version wrote the table from the stage-4 registers and passed
four words, and it was only simulated and synthesized. Writing at the
end of stage 3 removed one of them (86f65ba). With the record two ahead
still compared in stage 2, one link writer placed alone reached 171.56
MHz, and comparing it in stage 1 gave 215.47 MHz (720eeec). In the barrel map store that build's worst
path then ran from the table's output through a four-LUT tag compare and
the word choice (155.71 MHz, seed 1), so the passed words are now chosen
first and the table word enters through one last gate. The final writer
alone reaches 234.85 MHz, against 239.64 MHz before the tables.

## 3 Area and timing

Per writer, from `synth_ecp5 -nowidelut` of `map_writer` alone, in LUT
positions (a `CCU2C` counts two, a `DPR16X4` six) and flip-flops:

| Writer | Before | After | Change |
|---|---|---|---|
| link, barrel | 252 / 243 | 298 / 253 | +46 / +10, one DP16KD |
| link, endcap | 275 / 243 | 322 / 253 | +47 / +10, one DP16KD |
| halo side, barrel | 199 / 232 | 232 / 233 | +33 / +1, one DP16KD |
| halo side, endcap | 200 / 232 | 225 / 233 | +25 / +1, one DP16KD |

The map store out of context, with `flow/ooc/map_store.sh` (whose block
RAM check now expects 82) on the RTL of 8f69fcb and on the final RTL.
Seeds 4 and 5, and the barrel run before the change, were placed with
nextpnr directly on the script's netlist and options.

| Image | Version | TRELLIS_COMB | TRELLIS_FF | DP16KD | Fmax, seeds 1 to 5 (MHz) |
|---|---|---|---|---|---|
| endcap | before | 4,879 | 3,502 | 72 | 163.29, 157.01, 155.76, 150.78, 150.29 |
| endcap | after | 5,216 | 3,575 | 82 | 154.11, 146.07, 145.60, 154.08, 154.32 |
| barrel | before | 4,597 | 3,483 | 72 | 154.04 (seed 1) |
| barrel | after | 4,982 | 3,556 | 82 | 155.40 (seed 1) |

In each of these twelve runs the worst path is a write of the halo code
tables (`map_codes.v`), from `taken_frame`, `released_frame`,
`snapshot_frame` or a halo writer's `status_frame`, none through the
kept-hit logic. From the endcap seed 1 log of the final RTL:

```
Info: 	              DP16KD:      82/    208    39%
Info: 	          TRELLIS_FF:    3575/  83640     4%
Info: 	        TRELLIS_COMB:    5216/  83640     6%
Info: 2.21 ns logic, 4.28 ns routing
ERROR: Max frequency for clock 'clock': 154.11 MHz (FAIL at 167.00 MHz)
```

The tables cost 385 LUT positions, 73 flip-flops and 10 block RAMs in
the barrel and 337, 73 and 10 in the endcap. The map store's row in the
specification's section 15.1 now holds 82 block RAMs, eight of them
from the core row, which uses none.

## 4 Tests

`tests/top` now compares `DOUBLE_HIT` and `HALO_DOUBLE_HIT` with the
model, from the register bank's `double_hit` input. The new case
`v6_second_hit_reordered` sends A, B and C to an inner tower and to an
edge tower on each side. With the map writer of 8f69fcb it fails:

```
- first mismatching frame 2730, release 89288 ns
  expected a3006003e80a0807 frame[3:0]=10 count=3 flags=- position=48 sum=1000 mean=10 pattern=000010000
  seen     a3006001f41e080d frame[3:0]=10 count=3 flags=- position=48 sum=500 mean=30 pattern=000010000
- counter DOUBLE_HIT: expected [1, 0, 0, 0, 0, 0, 0, 2], seen [0, 0, 0, 0, 0, 0, 0, 0]
```

With the final RTL it passes, as does every other case of `tests/top`.
The map store's unit suites pass (51): `test_one_hit_rule_out_of_frame_order`
and three specification tests are no longer expected to fail, the
random traffic of `test_map_store.py` no longer keeps each tower's hits
in frame order, and a new case sends hits of one address one to six
cycles apart.

## 5 Not checked

nextpnr reports only the worst path of a run, so the margin of the
kept-hit logic inside the map store is known only to exceed each run's
worst figure. The table read address comes from the record port, a
route from the link FIFOs that no out-of-context run times. The DP16KD
branch of `map_ram.v` is synthesized, not simulated. Neither full image
was synthesized or placed. The four-state run (`make fourstate`) passed
on the final RTL, 3 passed in 4 min 27 s.
