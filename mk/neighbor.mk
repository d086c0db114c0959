# ----------------------------------------------------------------------
# neighbor.mk  Neighbor link targets
# ----------------------------------------------------------------------

NEIGHBOR_RTL := rtl/neighbor/neighbor_timeline.v rtl/neighbor/neighbor_whitening.v rtl/neighbor/neighbor_check.v \
                rtl/neighbor/neighbor_relay_pass.v rtl/neighbor/neighbor_relay.v rtl/neighbor/neighbor_transmit.v \
                rtl/neighbor/neighbor_receive.v rtl/neighbor/neighbor_halo_fifo.v \
                rtl/neighbor/neighbor_link.v

NEIGHBOR_LINT := rtl/neighbor/neighbor_lint.vlt $(NEIGHBOR_RTL) rtl/platform/lane_io.v \
                 sim/primitives/DELAYF.v sim/primitives/IDDRX2F.v sim/primitives/ODDRX2F.v

.PHONY: ooc-neighbor_link lint-neighbor_link test-neighbor_link

# Out of context, three seeds, reports under build/ooc/neighbor_link/
ooc-neighbor_link:
	flow/ooc/neighbor_link.sh build/ooc/neighbor_link

# Lint with the lane primitives, waivers in rtl/neighbor/neighbor_lint.vlt
lint-neighbor_link:
	verilator --lint-only -Wall --top-module neighbor_link $(NEIGHBOR_LINT)

# Unit testbench, two links back to back on serial lanes
test-neighbor_link:
	$(PYTHON) -m pytest -q tests/unit/test_neighbor_link.py tests/unit/test_neighbor_link_receiver.py tests/unit/test_neighbor_link_loss.py tests/unit/test_neighbor_link_sender.py
