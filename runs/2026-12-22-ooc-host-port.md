# Out-of-Context Run, Host Port Against Its Allocation

## 1 Result

The host part of the specification's section 15.9 (host port, register
bank, configuration memory and loader) was built at full function and
placed and routed out of context with `flow/ooc/host_port.sh` on seeds 1
to 4. Its allocation is 3,000 LUT positions, 2,500 flip-flops and 4
block RAMs, with the control clock timed at 83 MHz and the core and
RGMII clocks at 167 MHz, a third above each. It misses the LUT row by
2,548 positions and the flip-flop row by 156. The receive clock meets
its out-of-context target on seeds 1 and 3 and the transmit clock on
none, while both stay above their own 125 MHz on every seed.

The table below gives the five runs of the day, the last one at the
committed RTL. Each figure is the same
on all four seeds except Fmax, which is given as the range over the
seeds.

| Host part | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | control (MHz) | rgmii_rx (MHz) | rgmii_tx (MHz) |
|---|---|---|---|---|---|---|---|
| allocation | 3,000 | 2,500 | | 4 | 83 | 167 | 167 |
| first build, seeds 3 and 4 | 5,542 | 2,539 | 16 | 3 | 103.14 to 109.23 | 125.31 to 132.82 | 107.83 to 110.38 |
| registered transmit byte | 5,488 | 2,567 | 16 | 3 | 107.09 to 108.18 | 131.72 to 138.79 | 118.48 to 136.87 |
| down-counters, late payload sum | 5,504 | 2,607 | 16 | 3 | 105.97 to 112.11 | 139.06 to 153.26 | 131.34 to 137.63 |
| header word and buffer data registered | 5,497 | 2,639 | 16 | 3 | 103.64 to 117.15 | 153.82 to 163.85 | 162.28 to 178.86 |
| receive decision a cycle later | 5,548 | 2,656 | 16 | 3 | 107.49 to 112.96 | 161.89 to 170.91 | 157.80 to 161.24 |

The core clock (configuration memory port B and loader) passes on every
seed, 193.24 to 196.27 MHz in the last run. The transmitter is the same
RTL in the last two runs, so its spread from 157.80 to 178.86 MHz is
placement alone.

## 2 Where the positions go

Hierarchical synthesis of the third run (`synth_ecp5 -nowidelut
-noflatten`) gives the cells below.

| Module | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|
| register_bank | 2,126 | 11 | 390 |
| host_protocol | 908 | 185 | 501 |
| host_transmit with its CRC | 580 | 95 | 226 |
| host_receive with its CRC | 499 | 112 | 449 |
| config_loader | 87 | 5 | 448 |
| host_port counters, crossings, MDIO | 198 | 35 | 591 |

A probe that synthesizes the register bank with the 48 counter words of
the other units tied to zero (link status, late, loss, relay discard,
neighbor loss, core counters, double hits, 1,536 bits) gives 435 LUT4,
so the read multiplexer over those words takes about 1,690 LUT4. The
specification's estimate of 400 positions for the read path assumed far
less. Without it the host part would still be about 850 positions over.

## 3 Changes between the runs

The first complete build replaced the loader's variable part-selects by
one decode per register (663 to 87 LUT4), the bank's magnitude compares
by bit-pattern decodes (152 to 11 CCU2C), kept the eight host counters
in distributed RAM with one incrementer (256 flip-flops fewer), and let
the MAC domains copy the network registers on a toggle while the bank
holds them, in place of handshake copies (about 250 flip-flops fewer).

Its worst transmit path ran from the transmit buffer's read data through
the byte choice into the CRC (5.34 ns of logic), so the byte is now
registered before the CRC and the output stage appends the FCS. The
receiver's end checks moved one cycle earlier into registers, and its
ones' complement sums keep 17 bits with the carry added back on the next
word, which removed the folds at the frame end.

The third run replaced the transmitter's index compares by down-counters
and added the receiver's payload terms one cycle late. Its worst paths
started at the byte index of either MAC:

```
seed 1   rgmii_rx_clock  139.06 MHz (target 167)  FAIL  host.receiver.index_TRELLIS_FF_Q_9.Q -> host.receiver.mac_match_TRELLIS_FF_Q.DI, 2.02 ns logic 5.18 ns routing
seed 1   rgmii_tx_clock  137.61 MHz (target 167)  FAIL  host.transmitter.index_TRELLIS_FF_Q_1.Q -> host.transmitter.stage_byte_TRELLIS_FF_Q.DI, 2.02 ns logic 5.25 ns routing
seed 4   rgmii_tx_clock  131.34 MHz (target 167)  FAIL  host.transmit_buffer.memory.0.0.DOB8 -> host.transmitter.stage_byte_TRELLIS_FF_Q_1.DI, 4.98 ns logic 2.63 ns routing
```

The fourth run chose each event header word a cycle ahead, registered
the transmit buffer's read data once more, and decoded the receiver's
header fields from the low six index bits. The fifth registered the
receiver's frame classes a cycle before the decision. Its worst paths
are the byte index into the MAC address compare and the transmit byte
choice, with about 4.5 ns of routing each.

## 4 Method and what was not checked

The wrapper `flow/ooc/host_ooc.v` holds the host port, the register bank
and the loader, with every other signal on a port. Out of context the
RGMII DDR cells and the MDIO tristate need pads, so the host port is
built with `IO_CELLS` = 0, which puts fabric DDR registers and a
modelled pull-up in their place. The I/O cells themselves are not timed
by nextpnr-ecp5 in either build.

Not checked here: the host port inside either full image, the crossing
list of the synthesized top level (the new groups are not yet in
`constraints/crossings.tsv`), and the hold side of the RGMII receive
budget.
