# =============================================================================
# check_fourstate.py
# Release check: no unknown control output after reset
# =============================================================================

# The file name keeps it out of the default collection of `pytest tests`,
# so it runs only from `make fourstate`.

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from fourstate import PINS, run  # noqa: E402

PLANT_END_NS = 5000


def test_no_unknown_control_output_after_reset():
    """Every control output stays 0 or 1 from the end of its reset to the end of the run."""
    outcome = run("fourstate_barrel")
    assert outcome.passed, outcome.report


def test_planted_unknown_on_every_pin_fails():
    """Each pin driven to X for 20 ns in turn must fail the check, in its own window only."""
    outcome = run("fourstate_plant_pins", end_ns=PLANT_END_NS, plant="pins")
    assert not outcome.passed, outcome.report
    assert [plant[0] for plant in outcome.plants] == [pin.name for pin in PINS], outcome.report
    windows = {name: (start, end) for name, start, end in outcome.plants}
    for item in outcome.results:
        start, end = windows[item.pin.name]
        assert item.unknowns, f"{item.pin.name}: planted unknown not reported\n{outcome.report}"
        assert all(start <= moment < end for moment, _ in item.unknowns), \
            f"{item.pin.name}: unknown outside its planted window\n{outcome.report}"


def test_planted_unknown_in_monitor_fails():
    """An unknown reference-lost flop must reach the trigger pins and fail the check."""
    outcome = run("fourstate_plant_monitor", end_ns=2000, plant="monitor")
    assert not outcome.passed, outcome.report
    (_, start, end), = outcome.plants
    caught = [item.pin.name for item in outcome.results
              if any(start <= moment < end + 20000 for moment, _ in item.unknowns)]
    assert any(name.startswith("trig_") for name in caught), outcome.report
