# ----------------------------------------------------------------------
# map.mk  Map store targets
# ----------------------------------------------------------------------

MAP_RTL := rtl/map/map_ram.v rtl/map/map_banks.v rtl/map/map_status.v rtl/map/map_codes.v rtl/map/map_writer.v rtl/map/map_store.v

.PHONY: lint-map_store test-map_store ooc-map_store ooc-map_store_endcap

lint-map_store:
	verilator --lint-only -Wall --top-module map_store $(MAP_RTL)
	verilator --lint-only -Wall --top-module map_store -GIMAGE=1 $(MAP_RTL)

test-map_store:
	$(PYTHON) -m pytest -q tests/unit/test_map_store.py

# Out of context, seeds 1 to 3 side by side, reports under build/ooc/
ooc-map_store:
	flow/ooc/map_store.sh build/ooc/map_store

ooc-map_store_endcap:
	IMAGE=1 flow/ooc/map_store.sh build/ooc/map_store_endcap
