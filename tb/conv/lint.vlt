`verilator_config

// The vendor cell library holds bodiless blackboxes, so every port looks unused or undriven
lint_off -file "*/ecp5/cells_bb.v"
