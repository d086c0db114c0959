# ----------------------------------------------------------------------
# digitizer_timing_clocks.py  Clock target of the shared link timing
# ----------------------------------------------------------------------

# link logic 150 MHz, a third faster
ctx.addClock("clock", 200)
