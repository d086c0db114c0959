# ----------------------------------------------------------------------
# fourstate.mk  Four-state run of the top level in Icarus
# ----------------------------------------------------------------------

FOURSTATE_TESTS := tests/fourstate/check_fourstate.py

.PHONY: fourstate

# Release item, outside `make test`
fourstate:
	$(PYTHON) -m pytest -q $(FOURSTATE_TESTS)
