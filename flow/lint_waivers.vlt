`verilator_config
// ----------------------------------------------------------------------
// lint_waivers.vlt  Whole-design lint waivers
// ----------------------------------------------------------------------

// Primitive models use delays and blocking timing code of their own
lint_off -rule TIMESCALEMOD
lint_off -file "*sim/primitives/*"
lint_off -rule ZERODLY

// Unused primitive and unit outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY

// The platform files hold a wrapper and its helper modules
lint_off -rule DECLFILENAME -file "*rtl/platform/*"

// The oscillator clock and its reset serve the clock checks inside
// clock_reset only
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/corrientes_top.v" -match "*'monitor_clk'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/corrientes_top.v" -match "*'monitor_reset'*"

// PLL lock bits and link status outputs have no register yet
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/corrientes_top.v" -match "*_pll_lock'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/corrientes_top.v" -match "*'record_overflow'*"

// Board time reaches the link domains through board_time_link, which
// makes its own superframe toggle, and the neighbor link needs no reload
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/corrientes_top.v" -match "*'superframe_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/corrientes_top.v" -match "*'right_reload'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/corrientes_top.v" -match "*'core_counts'*"

// The gearing start sequence clears the dividers with the core reset
// asynchronously while the edge clock is stopped
lint_off -rule SYNCASYNCNET -file "*rtl/top/corrientes_top.v"

// The map store's halo double-hit counts stay 0, because the neighbor
// links drop those hits first and count them
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/corrientes_top.v" -match "*'halo_double_hit_count'*"
