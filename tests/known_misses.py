# ----------------------------------------------------------------------
# known_misses.py  Tests that fail against the design as it stands
# ----------------------------------------------------------------------
# Each entry stays in the suite and is reported as an expected failure.
# strict=True makes a test that starts to pass fail the run, so that its
# entry is removed. The README's known issues give the causes.

KNOWN_MISSES = {}

# Top-level cases (README known issues)
TX_RESET_AT_FCS = ("a COMMAND bit 12 reset that stops a frame with its last two FCS bytes unsent loses a reply, "
                   "and an event cut there is sent again but counted twice in EVENT_SENT")

KNOWN_MISSES.update({f"tests/top/test_resets.py::test_command_reset_tx_cut[{simulator}-{kind}]": TX_RESET_AT_FCS
                     for simulator in ("verilator", "icarus") for kind in ("replies", "events")})
