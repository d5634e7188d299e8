`verilator_config
// The package holds the constants of every host unit, so a unit linted alone leaves some of them unused.
lint_off -rule UNUSEDPARAM -file "*/shell_host_pkg.sv"

// The ECP5 cell models are not project RTL
lint_off -file "*tb/models/ecp5/*"
lint_off -rule TIMESCALEMOD
