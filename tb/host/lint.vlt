`verilator_config
// The package holds the constants of every host unit, so a unit linted alone leaves some of them unused.
lint_off -rule UNUSEDPARAM -file "*/shell_host_pkg.sv"
