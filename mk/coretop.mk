# Core top level, control, estimators and subtraction

CORE_BUILD := $(BUILD)/coretop

.PHONY: core-lint core-test-fpga core-test-silicon core-test-compare core-coverage core-ooc

core-lint:
	$(PYTHON) tb/core/check_filelists.py .
	verilator --lint-only -Wall rtl/core/core_lint.vlt -f rtl/core/core_fpga.f --top-module sic_core
	verilator --lint-only -Wall rtl/core/core_lint.vlt -f rtl/core/core_silicon.f --top-module sic_core
	@echo "core lint clean"

core-test-fpga:
	BUILD=$(abspath $(BUILD)) $(PYTHON) tb/core/run_core.py fpga

core-test-silicon:
	BUILD=$(abspath $(BUILD)) $(PYTHON) tb/core/run_core.py silicon

core-test-compare: core-test-fpga core-test-silicon
	BUILD=$(abspath $(BUILD)) $(PYTHON) tb/core/run_core.py compare

core-coverage:
	BUILD=$(abspath $(BUILD)) $(PYTHON) tb/core/run_core.py coverage

core-ooc:
	mkdir -p $(CORE_BUILD)/ooc
	yosys -q -l $(CORE_BUILD)/ooc/synth.log -p "read_slang -f rtl/core/core_fpga.f --top sic_core; synth_ecp5 -nowidelut -top sic_core -json $(CORE_BUILD)/ooc/sic_core.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 65 --seed 1 \
		--json $(CORE_BUILD)/ooc/sic_core.json --report $(CORE_BUILD)/ooc/report.json \
		--log $(CORE_BUILD)/ooc/nextpnr.log
	$(PYTHON) tb/core/ooc_report.py $(CORE_BUILD)/ooc/report.json 65
