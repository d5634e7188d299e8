# Core top level, control, estimators and subtraction

CORE_BUILD := $(BUILD)/coretop

.PHONY: core-lint core-test-fpga core-test-silicon core-test-compare core-coverage core-cancel-sweep \
  core-ooc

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

# Time the cancel step over window offsets, guard masks, subbands, fusion settings and command phases
core-cancel-sweep:
	BUILD=$(abspath $(BUILD)) $(PYTHON) tb/core/run_core.py sweep

# Time the core between registered ports on three seeds side by side, each against a third above core_clk
CORE_OOC := $(CORE_BUILD)/ooc
CORE_OOC_SEEDS := 1 2 3
CORE_OOC_FREQ := 65

core-ooc:
	rm -rf $(CORE_OOC)
	mkdir -p $(CORE_OOC)
	@echo "synthesize sic_core in its timing harness"
	TMPDIR=/tmp yosys -q -l $(CORE_OOC)/yosys.log -p "read_slang -f rtl/core/core_fpga.f tb/core/core_ooc_harness.sv \
	  --top core_ooc_harness; synth_ecp5 -nowidelut -top core_ooc_harness -json $(CORE_OOC)/harness.json; \
	  tee -q -o $(CORE_OOC)/harness.stat stat"
	@echo "place and route seeds $(CORE_OOC_SEEDS)"
	for seed in $(CORE_OOC_SEEDS); do \
	  mkdir -p $(CORE_OOC)/seed$$seed; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(CORE_OOC_FREQ) --seed $$seed \
	    --json $(CORE_OOC)/harness.json --report $(CORE_OOC)/seed$$seed/report.json \
	    --log $(CORE_OOC)/seed$$seed/nextpnr.log -q & \
	done; wait
	status=0; \
	for seed in $(CORE_OOC_SEEDS); do \
	  $(PYTHON) flow/timing_report.py --ooc $(CORE_OOC_FREQ) $(CORE_OOC)/seed$$seed || status=1; \
	done; \
	exit $$status
