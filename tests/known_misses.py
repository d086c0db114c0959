# ----------------------------------------------------------------------
# known_misses.py  Tests that fail against the design as it stands
# ----------------------------------------------------------------------
# Each entry stays in the suite and is reported as an expected failure.
# strict=True makes a test that starts to pass fail the run, so that its
# entry is removed. The README's known issues give the causes.

KNOWN_MISSES = {}

