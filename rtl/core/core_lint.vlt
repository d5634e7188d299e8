`verilator_config

// Package constants serve several units, and no single unit reads them all
lint_off -rule UNUSEDPARAM -file "*rtl/core/sic_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/core/generated/*_pkg.sv"

// The sequencer interface names its stop request abort, a C library name
lint_off -rule SYMRSVDWORD -file "*rtl/core/sic_core.sv" -match "*abort*"
lint_off -rule SYMRSVDWORD -file "*rtl/core/sic_ctrl.sv" -match "*abort*"

// The dividers reset their phase synchronously, so every divider leaves reset
// on the same root edge, while control flops take the reset asynchronously
lint_off -rule SYNCASYNCNET -file "*rtl/core/sic_core.sv" -match "*rst_n*"

// The linter counts the ports of the top module as an enclosing scope of
// every function, so a fusion function argument named step is reported
// against the core port step, which it never reaches
lint_off -rule VARHIDDEN -file "*rtl/core/sic_fusion_update.sv" -match "*'step'*"
