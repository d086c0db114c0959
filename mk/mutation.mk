# ----------------------------------------------------------------------
# mutation.mk  Planted faults and flow settings
# ----------------------------------------------------------------------

MUTATION_WORK    ?= build/mutation
MUTATION_JOBS    ?= 4
MUTATION_TIMEOUT ?= 240

.PHONY: mutation mutation-show check-flow

# Every active row of tests/mutation/faults.tsv must be caught
mutation:
	$(PYTHON) scripts/mutation.py run --work $(MUTATION_WORK) \
	    --jobs $(MUTATION_JOBS) --timeout $(MUTATION_TIMEOUT)

# Each row's line and fault, nothing run
mutation-show:
	$(PYTHON) scripts/mutation.py show

check-flow:
	$(PYTHON) scripts/check_flow.py
