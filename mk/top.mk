# ----------------------------------------------------------------------
# top.mk  Top-level testbench against the bit-exact model
# ----------------------------------------------------------------------

TOP_TESTS  := tests/top/test_top.py
TOP_XDIST  := $(shell $(PYTHON) -c "import xdist" 2>/dev/null && echo yes)
TOP_JOBS   ?= 3
TOP_PARALLEL := $(if $(TOP_XDIST),-n $(TOP_JOBS),)

.PHONY: sim-top sim-top-smoke sim-top-ci top-cases

# Every case, in parallel where pytest-xdist is installed
sim-top:
	$(PYTHON) -m pytest -q $(TOP_PARALLEL) $(TOP_TESTS)

# Bench self-check and one short run of each image
sim-top-smoke:
	$(PYTHON) -m pytest -q -m smoke $(TOP_TESTS)

# Smoke cases and the representative set for CI
sim-top-ci:
	$(PYTHON) -m pytest -q $(TOP_PARALLEL) -m "smoke or ci" $(TOP_TESTS)

# Stored cases under tests/cases/top/
top-cases:
	$(PYTHON) tests/top/cases.py --write
