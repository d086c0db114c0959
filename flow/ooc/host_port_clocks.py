# ----------------------------------------------------------------------
# host_port_clocks.py  Out-of-context clock targets, nextpnr pre-pack
# ----------------------------------------------------------------------
# A third above the system clocks: control 62.5 MHz, core and RGMII 125 MHz
ctx.addClock("control_clock", 83)
ctx.addClock("core_clock", 167)
ctx.addClock("rgmii_rx_clock", 167)
ctx.addClock("rgmii_tx_clock", 167)
ctx.addClock("rgmii_tx_clock90", 167)
