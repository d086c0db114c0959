# ----------------------------------------------------------------------
# links.mk  Digitizer link and command receiver targets
# ----------------------------------------------------------------------

LINK_RTL := rtl/link/board_time_link.v rtl/link/digitizer_link.v \
            rtl/link/digitizer_fabric.v rtl/link/digitizer_receiver.v \
            rtl/link/digitizer_timing.v rtl/link/range_compare.v \
            rtl/link/lane_align.v rtl/link/lane_delay.v rtl/link/record_fifo.v
LINK_SIM := rtl/platform/lane_io.v sim/primitives/DELAYF.v \
            sim/primitives/IDDRX2F.v sim/primitives/IDDRX1F.v \
            sim/primitives/ODDRX2F.v sim/primitives/ODDRX1F.v

.PHONY: lint-links test-links ooc-digitizer_link ooc-command_rx

lint-links:
	verilator --lint-only -Wall rtl/link/board_time_link.v
	verilator --lint-only -Wall rtl/link/digitizer_timing.v rtl/link/range_compare.v
	verilator --lint-only -Wall --top-module digitizer_fabric -y rtl/link rtl/link/digitizer_fabric.v
	verilator --lint-only -Wall --timing --top-module digitizer_link rtl/link/digitizer_link.vlt \
	    $(LINK_RTL) $(LINK_SIM)
	verilator --lint-only -Wall --top-module command_rx rtl/command/command_rx.v

test-links:
	$(PYTHON) -m pytest -q tests/unit/test_digitizer_link.py tests/unit/test_command_rx.py

ooc-digitizer_link:
	flow/ooc/digitizer_link.sh

ooc-command_rx:
	flow/ooc/command_rx.sh
