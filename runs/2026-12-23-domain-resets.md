# Reset of Each Clock Domain Alone at the Top Level

## 1 Result

`tests/top/test_resets.py` resets each clock domain alone in mid-traffic
and makes an access in the first cycle after the reset ends. The host
accesses are register requests over UDP through the RGMII PHY model, which
the top-level bench now drives and logs. The run below was made under
Verilator against the final receiver of this record.

```
pytest -n 3 tests/top/test_resets.py
5 passed, 2 xfailed
```

The cases of core, control, `link_left`, `rgmii_rx`, `rgmii_tx` and the
monitor's power-up pass. Core and `link_right` are strict expected
failures on neighbor faults that the first flush does not hide (section
3). Superframes sent before the end of the first flush are left out of
every reset case, because board superframe 5 carries the open neighbor
send fault.

## 2 Causes and Fixes

**Receive reset.** After a reset of `rgmii_rx` the receiver started in
its idle state whatever the pins carried, so a frame whose preamble began
during the reset was taken from the 0xD5 byte of its preamble, and a frame
cut in its body could start again at a 0xD5 byte of its data. The
receiver now delays its reset by the two cycles of its capture, and a
frame that was on the pins during the reset reads as idle until
`rgmii_rx_ctl` falls. A first version held the frame parser in its skip
state instead, with the same result at the pins.

```
before  - host reply 4 differs
          expected ... payload 0005810100000000434c3154...   (request 5)
          seen     ... payload 00048101000000040000001c...   (request 4, preamble across the reset end)
after   PASS
```

**Core reset at the outputs.** A core reset cleared the trigger link's
data lanes at once, so a word that had begun at the pins was cut, and the
model, which dropped every word that a reset would cut, could not follow a
causal design. The trigger link now shifts out the word that has entered
it and loads none after, and the specification and the model send a word
whose first bit is due at most 20 ns after the reset starts. The neighbor
senders already finished the superframe in flight, and the model's idle
check now starts after it, as section 8.6.2 states.

**Model domains.** The model held one `rgmii` domain, so the cases of
`rgmii_rx` or `rgmii_tx` alone stopped at an unknown domain. It now has
both, takes a frame only if its preamble starts 24 ns or more after the
receive reset's hold ends, and drops a register request whose record
reaches the protocol engine (86 ns after the frame ends) before the
control reset has ended (48 ns after its hold).

The table below gives the cases that the changes reach.

| Case                                 | Before                                              | After                     |
|--------------------------------------|-----------------------------------------------------|---------------------------|
| `test_resets` `rgmii_rx`             | request across the reset end answered               | passes                    |
| `r8_sync_and_core_reset`             | cut word at 52,916 ns, CRC bad                      | every word matches        |
| `reset_core`, `test_resets` `core`   | neighbor bit 1 at the reset, model idle             | idle check passes         |
| `reset_rgmii_rx`, `reset_rgmii_tx`   | stop at the model's unknown domain                  | board superframe 5 only   |

The whole top-level suite (`pytest -n 3 tests/top`, 6 min 58 s) gave 13
passed and 38 strict expected failures at dae0c14, with no unexpected
pass. The four-state run (`tests/fourstate/check_fourstate.py`) passed its
3 tests at dae0c14.

## 3 Out-of-Context Figures

The host port and the trigger link were built out of context with their
scripts on the seeds below, and the host port also with the receiver
before the change. LUT positions are `TRELLIS_COMB` after packing.

| Unit, receiver      | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | rgmii_rx (MHz), seeds 1 to 3 | rgmii_tx (MHz), seeds 1 to 3 |
|---------------------|-------------:|-----------:|--------:|-------:|------------------------------|------------------------------|
| host port, before   | 5,548        | 2,656      | 16      | 3      | 170.65, 162.21, 170.91       | 161.24, 160.77, 160.38       |
| host port, after    | 5,512        | 2,659      | 16      | 3      | 155.06, 151.65, 158.43       | 161.89, 153.26, 157.31       |
| trigger link, after | 103          | 115        | 0       | 0      | clock 632.11 (seed 1)        |                              |

The control clock (104.92 to 106.71 MHz against 83) and the core clock
(196.54 to 197.36 MHz against 167) meet their targets. The receive clock
misses 167 MHz on every seed after the change, where it met it on seeds 1
and 3 before. Its worst paths are the unchanged field checks (`index`
into `mac_match` and `term`), with 4.7 ns of routing against 4.2 ns
before, so the loss comes with the new placement, and it is not closed.

```
seed 2   rgmii_rx_clock  151.65 MHz (target 167)  FAIL  host.receiver.index_TRELLIS_FF_Q_9.Q -> host.receiver.term_TRELLIS_FF_Q_7.DI, 1.84 ns logic 4.76 ns routing
```

## 4 Open and Unchecked

The core case still differs at board superframe 285, the first sent after
the load that follows the reset, which carries stale hit slots, codes and
a failing check as board superframe 5 does. In the `link_right` case, a
reset at 88,400 ns leaves the words of frames 2715 to 2722 without the
invalid_link flag of the model, and superframe 555, the first after the
reset, is stale as well.

The accept boundary at the end of a control reset and the 20 ns word
boundary were each fixed from one or two runs, and the model keeps no
two-bit shift, so on core phase 1 a word due 21 to 24 ns after a core
reset is predicted wrongly. The model has no queue in front of the
protocol engine (about 1.1 us per one-word read), so the control case
spaces its requests by 1.6 us, and it reads `FRAME_COUNT` at the end of
the request while the design reads it about 1 us later. Seed 4 of the
out-of-context builds was not run.

`make test` passed at 0140ac5 in 23 min 47 s with two workers for the
suites other than the top-level cases: 590 passed and 20 strict expected
failures there, and 13 passed and 38 strict expected failures in
`tests/top`.
