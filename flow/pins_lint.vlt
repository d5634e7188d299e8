`verilator_config

// The ECP5 primitive declarations have no bodies
lint_off -file "*ecp5/cells_bb.v"

// Unused PLL and edge-clock bridge outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/shell_clocks.sv"
