# Area of the Digitizer Links and the Cluster Queue

## 1 Result

One digitizer link now holds 1,009 flip-flops in hierarchical synthesis,
down from 1,182, at 1,200 LUT positions against 1,202 before. The eight
links and the left board time link come to 9,863 LUT positions, 8,236
flip-flops and 8 block RAMs, against the specification's row of 7,600,
7,600 and 8, which is still missed in both columns. The cluster queue,
retimer and trigger link come to 3,929 LUT positions, 4,260 flip-flops
and 23 block RAMs, against 3,000, 3,000 and 16 (before 3,902, 4,360 and
23). Both units close out of context on seeds 1 to 3 at every clock.

## 2 Causes and Fixes

The receiver kept each of its relock, late and loss counts three times:
the binary count, the shared chosen count and the registered next count,
beside the Gray copy at the port. These 136 flip-flops a link are gone.
The counts now sit in a 4 x 32 distributed RAM (eight `DPR16X4`). Its one
read port feeds the incrementer in the cycle of a step and the Gray
encoder in the cycle after, which never meet because steps are four
cycles apart. A counter clear marks the counts as zero in three
flip-flops, and a marked count is read from the fourth word, which is
never written. The relock Gray output takes its top bit from bit 7 of the
count alone, so after the 256th relock it shows 0 and not 255, as the
previous code did.

The receiver also copied both lane words into a 32-bit register, only
to check the copy in slot phase 1. Phase 0 is the one phase in which
both lanes hold the slot's word whatever their lag, so the checks now
read the lane words there. The hit fields, taken in phase 0, would be
overwritten a cycle before the hit record is formed, so they move into
the record register in phase 3, when it is free. This saved 42
flip-flops a link for 2 LUT positions.

With the RAM in place, seed 2 missed the link clock at 195.96 MHz on the
record FIFO's full compare, which synthesis had chained through five
LUTs into the block RAM's byte enables. The compare is now kept as five
two-bit groups and an AND, three levels, and all seeds pass.

The cluster queue delayed the valid mark of each engine's record by 13
cycles in a 104-bit shift register with a reset. The marks now wait in a
16 x 8 distributed RAM, and a 4-bit age count, cleared by reset, zeroes
them until every slot read has been written since the reset. That saved
100 flip-flops for 27 LUT positions.

The history of the cluster queue copies each engine's head body (65 bits)
from its block RAM into fabric flip-flops. Taking the head straight from
the RAM's read register saved 528 flip-flops, but the RAM's output then
reaches the grant selection and the pick register directly, and the unit
reached only 128 to 130 MHz:

```
  seed 1   clock   130.45 MHz (target 167)  FAIL  history.engine[7].bodies.0.0.DOB10 -> history.pick_TRELLIS_FF_Q_34.DI, 4.80 ns logic 2.86 ns routing
  seed 3   clock   128.06 MHz (target 167)  FAIL  history.engine[0].bodies.0.0.DOA4 -> history.pick_TRELLIS_FF_Q_9.DI, 4.64 ns logic 3.17 ns routing
```

Yosys maps no output register into a `DP16KD`, so the copy stays. Judging
the lane search one cycle earlier, without its registered copies, saved
17 flip-flops per lane but cost 21 LUTs, and was also taken back.

## 3 Figures

Each row was made with `flow/ooc/digitizer_link.sh` or
`flow/ooc/cluster_queue.sh` (seeds 1 to 3, `--placer static`). The
before rows are the sources of f640bd4. TRELLIS_COMB is nextpnr's count
after packing, with the cells of the `DPR16X4` RAMs included.
Fmax is in MHz, link clock first and core clock second.

| Unit | Source | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| digitizer link | f640bd4 | 903 | 93 | 0 | 1,175 | 1,160 | 1 | 218.87 / 202.14 | 224.37 / 214.55 | 231.54 / 231.70 |
| digitizer link | counts in RAM | 857 | 93 | 8 | 1,177 | 1,029 | 1 | 203.96 / 182.82 | 195.96 / 199.96 | 210.57 / 184.33 |
| digitizer link | and FIFO compare | 856 | 93 | 8 | 1,176 | 1,029 | 1 | 213.27 / 226.09 | 214.00 / 195.27 | 219.11 / 227.07 |
| digitizer link | and phase 0 checks | 875 | 90 | 8 | 1,185 | 987 | 1 | 205.47 / 200.12 | 209.91 / 207.38 | 218.15 / 194.59 |
| cluster queue | f640bd4 | 2,542 | 473 | 76 | 4,218 | 4,245 | 23 | 189.79 | 181.19 | 185.70 |
| cluster queue | head from RAM, taken back | 2,546 | 473 | 76 | 4,222 | 3,717 | 23 | 130.45 | 129.23 | 128.06 |
| cluster queue | valid marks in RAM | 2,561 | 473 | 78 | 4,249 | 4,145 | 23 | 176.12 | 173.10 | 175.41 |

The hierarchical figures of the specification's section 15.2 come from
`synth_ecp5 -nowidelut -noflatten` on `digitizer_fabric` with `LINK` 3.
By module they moved as follows.

| Module | LUT pos. before | after | FF before | after |
|---|---|---|---|---|
| digitizer_receiver | 708 | 703 | 750 | 577 |
| record_fifo | 61 | 64 | 80 | 80 |
| lane_align (each) | 147 | 147 | 145 | 145 |
| lane_delay (each) | 69 | 69 | 31 | 31 |

## 4 Checks

A comparison testbench (`test_matches_previous_version`) runs the link
logic of f640bd4, renamed by `tests/unit/digitizer_link/make_previous.sh`,
beside the new logic on the same pads and compares every port in every
cycle of both clocks. Three random streams of 4,096 slots (16,400 link
cycles each) with hits, broken words, bad headers, link and core resets,
discards and counter clears every 3 to 20 us gave 1,264 to 1,761 records,
4 to 8 lock changes and no difference. With the late count planted onto
the loss word, the bench reported 5,764 differences. The link and command
receiver tests (24), the cluster queue and trigger link tests (20) and
two top-level cases (`test_clean_cluster_barrel` and
`test_first_lock_power_up`, Verilator) pass with Icarus Verilog 13. The cluster queue was checked against the model's words and the
history contents of its own testbench only, because no cycle-by-cycle
bench of the previous queue is kept.

## 5 Not Run

`flow/synth_units.sh endcap` was run on the final tree. Its per-unit
table, against the run record 2026-12-22-units-live-config, follows.

| Unit | LUT pos. before | after | FF before | after | EBR |
|---|---|---|---|---|---|
| Digitizer link receivers (8) | 9,773 | 9,667 | 9,620 | 8,236 | 8 |
| Cluster queue, retimer, trigger link | 3,871 | 3,905 | 4,360 | 4,260 | 23 |

The FIFO's full
state and the relock wrap after 256 relocks are reached by no testbench.
The other 36 top-level cases were not run.
