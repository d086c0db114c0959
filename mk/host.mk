# ----------------------------------------------------------------------
# host.mk  Host port and register bank targets
# ----------------------------------------------------------------------

HOST_RTL := rtl/host/host_buffer.v rtl/host/host_crc.v rtl/host/host_receive.v rtl/host/host_protocol.v \
            rtl/host/host_transmit.v rtl/host/host_mdio.v rtl/host/host_port.v \
            rtl/host/register_bank.v rtl/host/config_loader.v \
            rtl/common/counter_sync.v rtl/common/gray_sync.v rtl/common/toggle_pulse.v

.PHONY: ooc-host_port lint-host_port test-host_port

# Out of context with the register bank and loader, four seeds, reports
# under build/ooc/host_port/
ooc-host_port:
	flow/ooc/host_port.sh build/ooc/host_port

# Lint of the out-of-context wrapper, with and without the DDR cells
lint-host_port:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module host_ooc $(HOST_RTL) flow/ooc/host_ooc.v
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module host_port rtl/host/host_lint.vlt \
	    $(HOST_RTL) sim/primitives/IDDRX1F.v sim/primitives/ODDRX1F.v

# Unit testbench through the RGMII PHY model
test-host_port:
	$(PYTHON) -m pytest -q tests/unit/test_host_port.py

ooc-all: ooc-host_port
