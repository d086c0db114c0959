# Four-State Run of the Top Level

## 1 Result

The barrel image of `corrientes_top` was run in Icarus Verilog 13.0 from
power-up through the first sync, link lock, two showers, an accept, a
reset of each output domain alone and a resync. No control output was X or
Z at any sample after the reset that governs it had ended. Both planted
faults failed the check, as they must. The run was made with

```
CORRIENTES_TOP_BUILD=/var/cache/corrientes-l1t/h-fourstate make fourstate
```

against the working tree, with one simulation at a time on one core.

```
...                                                                      [100%]
3 passed in 201.89s (0:03:21)
```

The bench is `tb_top` as it stands, with `fourstate_watch` from
`tests/fourstate/` as a second simulation root. The watch logs every change
of every checked pin and of the resets that govern them, and
`tests/fourstate/fourstate.py` checks the log. A pin that is unknown when
its check starts counts from that instant. The check runs on to the end of
the run, through the later domain resets, and a missing log, an unparsed
line, a missing `END`, a bench error or a time-out fails it. The Icarus
build took 3 s and the run 166.5 s for 59.3 us of simulated time.

## 2 Stimulus

Simulation time is board time plus the 6,000 ns lead-in. The events of
the stimulus are listed below in board time.

| Board time (ns)  | Event                                                          |
|-----------------:|----------------------------------------------------------------|
| -6,000           | power-up, every reset asserted                                 |
| -5,187           | monitor power-on reset ends                                    |
| -2,348           | trigger edge clock gearing released after PLL lock             |
| -2,016 to -1,992 | `rgmii_tx`, `control`, `link_right` and `core` resets end      |
| 0 to 900         | `link_left` held in reset                                      |
| 256              | first sync, frame 8                                            |
| 1,280 to 2,816   | one hit in each of five frames while the links search          |
| 43,680           | shower of 400 MeV at row 5, column 5                           |
| 43,744           | shower of 650 MeV at row 11, column 9, hit of 120 MeV at (0, 0)  |
| 43,776           | accept of frame 1365                                           |
| 46,036           | `link_right` reset, 300 ns                                     |
| 47,036           | `control` reset, 300 ns                                        |
| 48,036           | `rgmii` reset, 300 ns                                          |
| 49,036           | `core` reset, 300 ns                                           |
| 50,368           | resync, frame 1574                                             |
| 53,268           | end of run                                                     |

Both candidate words that the model predicts (`5110aa038415dd0e` and
`72117205b62add08`) left the trigger pins, and flush words followed the
resync. Busy was asserted for the control and core resets. The run is not
otherwise compared with the model, because the top-level testbench does
that.

## 3 Checked Outputs

Each output below is checked from the first end of the reset named, in
simulation time. `trig_clk`, `trig_data` and `busy_out` are checked from
the monitor's power-on reset, which is earlier than their core reset,
because the monitor's reference-lost flop (set at power-up) gates the
trigger pins to zero and asserts busy whatever the core holds
(Delayed-Cluster Trigger Board Specification, sections 8.5 and 8.7). The
"known from" column gives the end of the last unknown level before the
check started.

| Output           | Checked after      | From (ns) | Changes | Known from (ns) | Reason                                              |
|------------------|--------------------|----------:|--------:|----------------:|-----------------------------------------------------|
| `busy_out`       | `power_on_reset`   |   812.889 |       4 |               - | asserted by the reference-lost flop from power-up   |
| `trig_clk`       | `power_on_reset`   |   812.889 |   3,452 |           4.000 | clock lane has no reset, held at zero by the gate   |
| `trig_data[0]`   | `power_on_reset`   |   812.889 |   4,015 |           4.000 | held at zero by the gate, cleared in core reset     |
| `trig_data[1]`   | `power_on_reset`   |   812.889 |      23 |           4.000 | as `trig_data[0]`                                   |
| `trig_data[2]`   | `power_on_reset`   |   812.889 |      19 |           4.000 | as `trig_data[0]`                                   |
| `trig_data[3]`   | `power_on_reset`   |   812.889 |   7,199 |           4.000 | as `trig_data[0]`                                   |
| `nb_tx[0]`       | `link_right_reset` | 4,006.717 |     847 |       3,803.333 | neighbor sender in the `link_right` domain          |
| `nb_tx[1]`       | `link_right_reset` | 4,006.717 |     839 |       3,803.333 | as `nb_tx[0]`                                       |
| `rgmii_txc`      | `rgmii_tx_reset`   | 3,984.000 |       1 |               - | RGMII transmit domain                               |
| `rgmii_tx_ctl`   | `rgmii_tx_reset`   | 3,984.000 |       1 |               - | RGMII transmit domain                               |
| `rgmii_txd[3:0]` | `rgmii_tx_reset`   | 3,984.000 |  1 each |               - | RGMII transmit domain, each bit checked alone       |
| `mdc`            | `control_reset`    | 4,000.000 |       1 |               - | management interface on the control clock           |
| `mdio`           | `control_reset`    | 4,000.000 |       1 |               - | released pin reads the bench pull-up (`Pu1`)        |
| `phy_reset_n`    | `power_on_reset`   |   812.889 |       1 |               - | no domain reset                                     |

The MDIO drive enable has no signal of its own at the pins, so `mdio` is
read with its strength. A pin that the board releases reads `Pu1` from the
bench's pull-up, a driven pin `St0` or `St1`, and an unknown enable or
level `StX`.

## 4 Check of the Check

Two faults were planted from the watch module, in short runs of the same
stimulus. The first drives each of the 17 pins to X in turn for 20 ns, from
board time 1 us, 200 ns apart. The second drives the monitor's
`ref_lost_reg` to X for 100 ns at board time 1 us, so the unknown starts
inside the design. The results of the three runs are given below.

| Run                       | End (board ns) | Simulation (s) | Result                                             |
|---------------------------|---------------:|---------------:|----------------------------------------------------|
| no plant                  |         52,868 |          166.5 | PASS                                               |
| every pin to X in turn    |          5,000 |           31.0 | FAIL, 17 problems, one per pin, each in its window |
| `ref_lost_reg` to X       |          2,000 |           15.5 | FAIL, 21 problems on `trig_clk`, `trig_data[0]`, `trig_data[3]` |

```
- busy_out is x at 7000.000 ns simulation time, after power_on_reset ended at 812.889 ns
- mdio is StX at 10000.000 ns simulation time, after control_reset ended at 4000.000 ns
- trig_clk is x at 7004.000 ns simulation time, after power_on_reset ended at 812.889 ns
```

`busy_out` stayed at 1 through the second plant, because the core's own
busy was asserted then.

## 5 Unknowns Before the Checks Start

Two unknowns were seen, both before the check of their pin starts.

The trigger pins are X for the first 4 ns of the run. The `ODDRX2F`
model has no initial output, and its first event, at 4 ns, clears it
through the gearing reset that is set from time 0.

Both `nb_tx` pins are X from 3,796.667 to 3,803.333 ns, while
`link_right_reset` is still asserted. The `bits_out` register of
`neighbor_transmit` has a synchronous reset and no initial value, and the
`ODDRX2F` loads it at the first `link_right_clk` edge after the gearing
start, before that edge has cleared it. One 4-bit word of X leaves each
pin. In the device every flop starts at zero, so this is a simulation
effect, but the table of domain resets of the Delayed-Cluster Trigger
Board Specification, section 8.6, has the senders send zeros during a
`link_right` reset, and the four-state run does not show that for the
power-up reset. `bits_out` was then given an initial value of zero, and
`make fourstate` passed again (3 passed in 256.16 s); whether the X is
gone before the check window was not looked at in the log.

## 6 Not Run or Not Checked

- Only the barrel image was run, with core phase 0, no reference wander
  and no clock loss.
- The host port is idle, so its six outputs are constants and their checks
  pass trivially. They must be run again when the MAC and MDIO logic land.
- A change of strength alone on `mdio` (pull-up to a driven 1) is not a
  value change and is not logged.
- Unknowns inside the design that do not reach a pin are not checked.
- `make fourstate` is not part of `make test` and no other target calls it.
