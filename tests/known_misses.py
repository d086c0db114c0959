# ----------------------------------------------------------------------
# known_misses.py  Tests that fail against the design as it stands
# ----------------------------------------------------------------------
# Each entry stays in the suite and is reported as an expected failure.
# strict=True makes a test that starts to pass fail the run, so that its
# entry is removed. The README's known issues give the causes.

KNOWN_MISSES = {}

# Top-level cases (README known issues)
CORE_RESET_HANDOVER = ("the trigger link takes a word at the end of the cycle in which word_valid is high, 16 ns after "
                       "the handover of the specification's section 11, so a core reset that starts 20 to 36 ns before "
                       "a word's first bit keeps that word from the pins")

KNOWN_MISSES.update({f"tests/top/test_top.py::test_core_reset_word_boundary[{simulator}]": CORE_RESET_HANDOVER
                     for simulator in ("verilator", "icarus")})
