# ----------------------------------------------------------------------
# known_misses.py  Tests that fail against the design as it stands
# ----------------------------------------------------------------------
# Each entry stays in the suite and is reported as an expected failure.
# strict=True makes a test that starts to pass fail the run, so that its
# entry is removed. The README's known issues give the causes.

KNOWN_MISSES = {}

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
