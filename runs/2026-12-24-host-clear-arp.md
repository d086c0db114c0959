# CONFIG_CLEAR, ARP Frames and the Transmit Reset Delay

## 1 Result

Two host-port defects were mended, the ARP reply's sender address was
brought to the rule that every answer leaves with the addresses of its
request, and the cases were added at the pins in `tests/top/test_host.py`
and in the unit bench. Each new case was run on the RTL of 8f69fcb, where
it failed, and on the mended RTL, where it passes.

```
pytest -n 2 tests/top/test_host.py               (8f69fcb)  2 failed
pytest -n 3 tests/unit/test_host_port.py         (8f69fcb)  3 failed, 18 passed
pytest -n 3 tests/unit/test_host_port.py         (89f0d41)  21 passed
pytest -n 3 tests/top                            (89f0d41)  55 passed in 1027.35s
make fourstate                                   (89f0d41)  3 passed in 318.31s
make crossings                                   (89f0d41)  114 crossing groups, 0 errors (each image)
```

`make lint-top`, `make check-docs` and `tests/test_checks.py` (36
passed) were run as well. The new crossing is `loader.defaults`, listed
as a handshake.

## 2 Causes and Fixes

**ARP frames that are not requests.** The receiver set `arp_fields`
back to 1 in every cycle outside the frame body, and `take_arp` sampled
it two cycles after the frame had ended, so the checks of hardware type,
protocol type, lengths and operation were lost and every ARP frame to the
board's address was answered, replies included. The flag is now set
again only once no frame is closing.

**ARP reply address.** An ARP reply took the MAC address current at the
protocol engine and the sender IP address from its request, so a request
that waited behind a write of `MAC_LOW` was answered with the new MAC
address and the old IP address. The receiver now writes into the record
the MAC address bytes that the destination was compared with, and every
reply takes its own MAC address from the record.

**CONFIG_CLEAR.** The clear was answered at once, while the walk wrote
the 1,024 memory words only in cycles without a load. While the board is
unsynchronized the loads follow one another, so reads returned the old
values for hundreds of microseconds, writes waited for the whole walk
and a load during the walk took a mixture of old values and defaults.
The clear now waits for the load under way, walks the 332 loaded words
in 332 control cycles and is answered at the end. A load requested
during the walk is granted with `load_defaults`, and the loader sends
the defaults in place of the memory words.

The table below gives the new cases.

| Case                                          | Before (8f69fcb)                                           | After                          |
|-----------------------------------------------|------------------------------------------------------------|--------------------------------|
| `test_host.py` `test_arp_other_frames`        | 9 replies seen, 2 expected                                 | 2 of 2 matched                 |
| `test_host.py` `test_config_clear_unsynchronized` | read after the clear gives 5 7 70 9 100 101, candidate of frame 3880 missing, write after the clear answered after 50,582 ns | every reply and word matches, clear answered after 9,670 ns and the write after 3,030 ns |
| unit `test_arp_other_frames_ignored`          | 7 ARP replies                                              | 1                              |
| unit `test_arp_reply_from_accepted_address`   | reply from 02:00:00:c0:ff:ee, the new address              | from the address it was taken under |
| unit `test_reads_right_after_config_clear`    | 5 of 7 replies within the run                              | 7 of 7, two loads took the defaults |

```
before  - host reply 3 differs
          expected ... payload 00038106000000040000001c0000000000000048000000100000001e00000032
          seen     ... payload 0003810600000004000000050000000700000046000000090000006400000065
after   PASS
```

## 3 Transmit Reset Delay

A reply that waits through an `rgmii_tx` reset starts its preamble at the
pins seven transmit cycles after the reset ends, 72 to 80 ns after its
hold ends (specification section 8.6.7). In `test_resets.py`
`rgmii_tx` the hold ended at 46,440 ns and the PHY model logged the
resent 64-byte reply at 47,094 ns, so the preamble started at 46,512 ns,
72 ns after the hold. The case now checks that figure within 8 ns.

## 4 Out-of-Context Figures

The host part was synthesized as `flow/ooc/host_port.sh` does and placed
and routed with its nextpnr options on seeds 1 to 3, before and after
the three changes, and `flow/ooc/ooc_report.py` read the results. LUT
positions are `TRELLIS_COMB` after packing, the same on every seed.

| Host part | TRELLIS_COMB | TRELLIS_FF | DP16KD | control (MHz)          | core (MHz)             | rgmii_rx (MHz)         | rgmii_tx (MHz)         |
|-----------|-------------:|-----------:|-------:|------------------------|------------------------|------------------------|------------------------|
| before    | 5,325        | 2,842      | 3      | 115.01, 114.04, 112.60 | 197.16, 186.60, 195.69 | 190.88, 167.64, 151.03 | 186.60, 180.67, 190.80 |
| after     | 5,346        | 2,853      | 3      | 113.71, 106.80, 103.39 | 183.42, 182.95, 183.39 | 169.81, 172.09, 173.28 | 171.32, 191.72, 188.11 |

```
before  seed 3   rgmii_rx_clock  151.03 MHz (target 167)  FAIL  host.receiver.index_TRELLIS_FF_Q_1.Q -> host.receiver.destination_match_TRELLIS_FF_Q.DI, 1.48 ns logic 5.15 ns routing
after   seed 1   core_clock    183.42 MHz (target 167)  met  registers.memory.0.0.DOB3 -> loader.config_data_TRELLIS_FF_Q_12.DI, 4.44 ns logic 1.01 ns routing
```

Every clock meets its target on the three seeds after the change. The
receive clock's worst paths are the field checks and the pointer
synchronizer, which the changes do not touch, so its spread before and
after is placement, not a gain of the changes. The core clock loses
about 10 MHz on the loader's new default select between the memory's
port B and `config_data` (5.45 ns on seed 1), and still meets 167 MHz.

The full images were synthesized and packed with `flow/fit.sh`. Against
tree 1a9d6b6 (run record 2026-12-23-full-chip-area), which has the same
RTL as 8f69fcb, the figures are these.

| Image  | Tree    | LUT positions | Flip-flops | EBR |
|--------|---------|--------------:|-----------:|----:|
| barrel | 1a9d6b6 | 83,458        | 59,151     | 153 |
| barrel | 89f0d41 | 83,472        | 59,162     | 153 |
| endcap | 1a9d6b6 | 87,713        | 57,985     | 149 |
| endcap | 89f0d41 | 87,547        | 57,996     | 149 |

The endcap's fall of 166 positions is packing noise of an image above
the device, not a saving. `scripts/fit_gate.py` passes with both LUT
figures as listed misses.

## 5 Not Run

Seed 4 was not run out of context, and the full images were not placed. The unit bench's loads are a model of the loader, not
`config_loader` itself. The full `make test` was not run on this branch.
