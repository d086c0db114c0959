# ----------------------------------------------------------------------
# known_misses.py  Tests that fail against the design as it stands
# ----------------------------------------------------------------------
# Each entry stays in the suite and is reported as an expected failure.
# strict=True makes a test that starts to pass fail the run, so that its
# entry is removed. The README's known issues give the causes.

# Top-level cases. Each names the design behaviours that differ from the
# model and the specification (README known issue 9).
RESET_BOUNDARY = ("a link_right reset that starts 1.3 ns after the last bit of superframe 551 at the pins cuts "
                  "the receiver before it writes the records of 551, whose final codes cover frames 2720 to 2724; "
                  "the map store then keeps the early codes of those frames from superframe 550 (one code per "
                  "frame and side, README known issue 3), where the model reads the missing final code as 3, so "
                  "the word of frame 2720 lacks invalid_link (inferred from the RTL and the model, not traced)")
RESET_RELOAD = ("after the load that follows a core reset, the first superframe that the neighbor link sends "
                "(board superframe 285) carries stale hit slots, codes and a failing check, as board superframe 5 "
                "does after the first load")
RESET_HALO = ("a link_right reset at 88,400 ns: the words of frames 2715 to 2722 leave without the invalid_link flag "
              "that the model gives them (halo codes 3), and superframe 555, the first sent after the reset, carries "
              "stale hit slots, codes and a failing check")


def top(*reasons):
    return "; ".join(reasons) + " (README known issue 9)"


KNOWN_MISSES = {

    # Top-level cases against the model at the pins
    "tests/top/test_top.py::test_domain_reset[verilator-link_right]":
        top(RESET_BOUNDARY),

    # Resets of one domain alone, compared from the end of the first flush
    "tests/top/test_resets.py::test_reset_alone[verilator-core]":
        top(RESET_RELOAD),
    "tests/top/test_resets.py::test_reset_alone[verilator-link_right]":
        top(RESET_HALO),
}

# Specification tests of the map store and core (README known issues)
MAP_ONE_HIT_ORDER = ("the map writer remembers only the last kept frame of each tower, so a second hit of "
                     "frame N that arrives after a hit of another frame of the same tower replaces the first")


def spec(*names):
    return {f"tests/unit/{name}": reason for name, reason in names}


KNOWN_MISSES.update(spec(
    ("test_map_store_spec.py::test_second_hit_after_hit_of_other_frame", MAP_ONE_HIT_ORDER),
    ("test_map_store_spec.py::test_full_rate_traffic[0-False]", MAP_ONE_HIT_ORDER),
    ("test_map_store_spec.py::test_full_rate_traffic[1-False]", MAP_ONE_HIT_ORDER),
))
