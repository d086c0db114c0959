`verilator_config
// ----------------------------------------------------------------------
// host_lint.vlt  Lint waivers of the host port with its DDR cells
// ----------------------------------------------------------------------

// Primitive models carry a timescale and timing code of their own
lint_off -rule TIMESCALEMOD
lint_off -file "*sim/primitives/*"
