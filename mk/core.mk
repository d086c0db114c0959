# ----------------------------------------------------------------------
# core.mk  Core and engine targets
# ----------------------------------------------------------------------

.PHONY: ooc-core ooc-core-barrel ooc-core-endcap ooc-engine lint-core lint-engine \
        test-core test-engine recip-table

# Out of context, three seeds, reports under build/ooc/<unit>/
ooc-core-barrel:
	flow/ooc/core.sh barrel build/ooc/core/barrel

ooc-core-endcap:
	flow/ooc/core.sh endcap build/ooc/core/endcap

ooc-core: ooc-core-barrel ooc-core-endcap

ooc-engine:
	flow/ooc/engine.sh build/ooc/engine

# Lint, both images of the core
lint-core:
	for image in 0 1; do \
	    verilator --lint-only -Wall -GIMAGE=$$image -y rtl/common --top-module core rtl/core/core.v || exit 1; \
	done

lint-engine:
	verilator --lint-only -Wall --top-module engine rtl/engine/engine.v

# Unit testbenches
test-core:
	$(PYTHON) -m pytest -q tests/unit/test_core.py

test-engine:
	$(PYTHON) -m pytest -q tests/unit/test_engine.py tests/unit/test_engine_spec.py tests/unit/test_engine_previous.py

# The table is generated; this fails if the committed file differs
recip-table:
	$(PYTHON) scripts/gen_recip.py --check
