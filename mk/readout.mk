# ----------------------------------------------------------------------
# readout.mk  Readout, histogram and scope targets
# ----------------------------------------------------------------------

READOUT_FILES := rtl/readout/readout.v rtl/readout/hit_history.v rtl/readout/event_buffer.v \
                 rtl/common/gray_sync.v
MONITOR_FILES := rtl/monitor/monitor.v rtl/monitor/histogram_array.v rtl/common/gray_sync.v

.PHONY: ooc-readout ooc-monitor lint-readout lint-monitor test-readout test-monitor

# Out of context, three seeds, reports under build/ooc/<unit>/
ooc-readout:
	flow/ooc/readout.sh readout build/ooc/readout

ooc-monitor:
	flow/ooc/readout.sh monitor build/ooc/monitor

# Lint of each unit alone
lint-readout:
	verilator --lint-only -Wall --top-module readout $(READOUT_FILES)

lint-monitor:
	verilator --lint-only -Wall --top-module monitor $(MONITOR_FILES)

# Unit testbenches
test-readout:
	$(PYTHON) -m pytest -q tests/unit/test_readout.py

test-monitor:
	$(PYTHON) -m pytest -q tests/unit/test_monitor.py

ooc-all: ooc-readout ooc-monitor
