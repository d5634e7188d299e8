`verilator_config
// The ECP5 primitive declarations and behavioural models are not project RTL.
lint_off -file "*tb/models/ecp5/*"
lint_off -file "*/ecp5/cells_bb.v"
lint_off -rule TIMESCALEMOD
