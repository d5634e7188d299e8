`verilator_config

// The vendor cell library holds bodiless blackboxes, so every port looks unused or undriven
lint_off -file "*/ecp5/cells_bb.v"

// The receive side's local copy of the sys_clk reset asserts asynchronously, the transmit side takes the
// same reset synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/shell/shell_conv_port.sv" -match "*sys_rst_n*"
