# Fusion and interpolation unit

FUSION_BUILD := $(BUILD)/fusion
FUSION_OOC := $(FUSION_BUILD)/ooc
FUSION_SEEDS := 1 2 3 4
FUSION_FREQ := 65
FUSION_RTL := rtl/core/sic_fusion_pkg.sv rtl/core/wrappers/fpga/sic_sram_1r1w.sv \
  rtl/core/wrappers/fpga/sic_recip.sv rtl/core/sic_fusion_mul.sv rtl/core/sic_fusion_update.sv \
  rtl/core/sic_fusion.sv

.PHONY: fusion-test fusion-ooc

fusion-test:
	BUILD=$(abspath $(BUILD)) $(PYTHON) tb/fusion/run_fusion.py

# Time the unit between registered ports on four seeds side by side, each against a third above core_clk
fusion-ooc:
	rm -rf $(FUSION_OOC)
	mkdir -p $(FUSION_OOC)
	@echo "synthesize sic_fusion in its timing harness"
	TMPDIR=/tmp yosys -q -l $(FUSION_OOC)/yosys.log -p "read_slang --top fusion_ooc_harness $(FUSION_RTL) \
	  tb/fusion/fusion_ooc_harness.sv; synth_ecp5 -nowidelut -top fusion_ooc_harness \
	  -json $(FUSION_OOC)/harness.json; tee -q -o $(FUSION_OOC)/harness.stat stat"
	@echo "place and route seeds $(FUSION_SEEDS)"
	for seed in $(FUSION_SEEDS); do \
	  mkdir -p $(FUSION_OOC)/seed$$seed; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(FUSION_FREQ) --seed $$seed \
	    --json $(FUSION_OOC)/harness.json --report $(FUSION_OOC)/seed$$seed/report.json \
	    --log $(FUSION_OOC)/seed$$seed/nextpnr.log -q & \
	done; wait
	status=0; \
	for seed in $(FUSION_SEEDS); do \
	  $(PYTHON) flow/timing_report.py --ooc $(FUSION_FREQ) $(FUSION_OOC)/seed$$seed || status=1; \
	done; \
	exit $$status
