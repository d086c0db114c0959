# Per-Unit Figures of the Endcap Image with Live Configuration

## 1 Run

`flow/synth_units.sh endcap` on the tree of f460d70 (hierarchy kept, the
same Yosys options as the flat synthesis), 24 min 29 s. The table is
`scripts/unit_table.py` at 2e9b4a9, which counts LUT positions as LUT4
plus two per CCU2C plus four per DPR16X4 and sets each unit against its
row of the specification's resources section. These are counts before
packing; the flat endcap netlist of run record 2026-12-22-fit-live-config
packs to 82,362 LUT positions, about 6,700 fewer than the sum here,
because the flat synthesis optimizes across unit boundaries.

| Unit | LUT pos. | row | FF | row | EBR | row |
|---|---|---|---|---|---|---|
| Digitizer link receivers (8) | 9,773 | 7,600 | 9,620 | 7,600 | 8 | 8 |
| Neighbor links (2) | 8,819 | 3,600 | 6,284 | 3,000 | 4 | 4 |
| Map builder and map store | 5,160 | 4,500 | 14,502 | 3,500 | 72 | 74 |
| Core, seed test and window path | 42,605 | 26,500 | 22,968 | 24,000 | 32 | 36 |
| Timing and shape engines (8) | 13,647 | 7,200 | 24,720 | 8,800 | 8 | 8 |
| Cluster queue, retimer, trigger link | 3,871 | 3,000 | 4,360 | 3,000 | 23 | 16 |
| Time histograms and scope | not built | 2,400 | | 1,800 | | 36 |
| Register bus, Ethernet, readout, commands | 2,165 | 5,000 | 1,242 | 4,500 | 1 | 12 |
| Timeline, clocks and top level | 3,002 | 1,200 | 4,947 | 2,000 | 0 | 0 |
| Total with the reserve | 89,042 | 61,800 | 88,643 | 59,000 | 148 | 194 |

## 2 Where the Excess Lies

The core is 16,100 LUT positions over its row, the engines 6,400 and the
neighbor links 5,200. The flip-flop excess sits in the map store (8,316
in the store module itself, its per-tower offset copies and write
pipelines), the engines (3,090 each, their configuration and per-row
copies) and the top level (1,728 flip-flops of the offset tables that the
top level still decodes from the configuration bus for the map store).
The digitizer links are 2,200 positions and 2,000 flip-flops over, of
which the receiver proper takes about 715 positions and 750 flip-flops a
link. The neighbor relay queues alone take 3,700 positions.

These are the figures before the reworks of the core, engines, map store
and neighbor links against their rows. The host port, readout,
histograms and scope were not part of the synthesized top level.
