# ----------------------------------------------------------------------
# readout_clocks.py  Clock targets of readout and monitor out of context
# ----------------------------------------------------------------------

# core 125 MHz, rgmii_tx 125 MHz and control 62.5 MHz, each a third faster
for name, frequency in (("clock", 167), ("event_clock", 167), ("control_clock", 83)):
    if name in ctx.nets:
        ctx.addClock(name, frequency)
