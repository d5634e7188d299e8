# Converter ports: lint, unit testbench and timing

CONV_BUILD := $(BUILD)/converter
CONV_RTL := rtl/lib/lib_reset_sync.sv rtl/lib/lib_sync_bit.sv rtl/lib/cdc_reset_link.sv rtl/lib/cdc_pulse.sv \
  rtl/lib/cdc_fifo.sv rtl/shell/shell_conv_rx.sv rtl/shell/shell_conv_tx.sv rtl/shell/shell_conv_port.sv
CONV_MODELS := $(addprefix tb/models/ecp5/,IDDRX2F.v ODDRX2F.v ODDRX1F.v DELAYF.v ECLKSYNCB.v ECLKBRIDGECS.v \
  CLKDIVF.v) tb/models/conv_model.sv
CONV_TB := $(CONV_RTL) $(CONV_MODELS) tb/conv/tb_conv.sv
CONV_SEEDS ?= 1 2 3
CONV_PNR_SEEDS := 1 2 3 4
CONV_VERILATOR := verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-MULTIDRIVEN

.PHONY: conv-lint conv-test conv-test-icarus conv-timing $(addprefix conv-pnr-seed,$(CONV_PNR_SEEDS))

conv-lint:
	verilator --lint-only -Wall --top-module shell_conv_port tb/conv/lint.vlt \
	  -v $(shell yosys-config --datdir)/ecp5/cells_bb.v $(CONV_RTL)
	TMPDIR=/tmp yosys -q -p "read_slang --top shell_conv_port -v $(shell yosys-config --datdir)/ecp5/cells_bb.v \
	  $(CONV_RTL); hierarchy -check -top shell_conv_port"

# Every seed draws other lane skews, receive phases and divider start edges. The planted run moves
# the converter's loop delay during a clock loss and must fail on the capture offset.
conv-test: conv-lint
	rm -rf $(CONV_BUILD)/verilator
	mkdir -p $(CONV_BUILD)
	$(CONV_VERILATOR) --top-module tb_conv -Mdir $(CONV_BUILD)/verilator $(CONV_TB) \
	  > $(CONV_BUILD)/build.log 2>&1 || (tail -40 $(CONV_BUILD)/build.log; false)
	for seed in $(CONV_SEEDS); do \
	  $(CONV_BUILD)/verilator/Vtb_conv +seed=$$seed +workdir=$(CONV_BUILD) | tee $(CONV_BUILD)/seed$$seed.log; \
	done
	$(CONV_BUILD)/verilator/Vtb_conv +seed=1 +plant=loop +workdir=$(CONV_BUILD) > $(CONV_BUILD)/planted.log
	$(PYTHON) tb/conv/summary.py $(foreach seed,$(CONV_SEEDS),$(CONV_BUILD)/seed$(seed).log) \
	  --planted $(CONV_BUILD)/planted.log "capture offset unchanged"

# Four-state run of the same testbench
conv-test-icarus:
	rm -rf $(CONV_BUILD)/icarus
	mkdir -p $(CONV_BUILD)/icarus
	iverilog -g2012 -s tb_conv -o $(CONV_BUILD)/icarus/tb.vvp $(CONV_TB)
	vvp -n $(CONV_BUILD)/icarus/tb.vvp +seed=1 +workdir=$(CONV_BUILD)/icarus | tee $(CONV_BUILD)/icarus/seed1.log
	$(PYTHON) tb/conv/summary.py $(CONV_BUILD)/icarus/seed1.log

# The IOLOGIC cells need their pads, so both ports are timed in a harness on the real pins instead of
# out of context. The constraints are scaled so that every word clock is timed at 164 MHz.
CONV_TIMING := $(CONV_BUILD)/timing

conv-timing:
	rm -rf $(CONV_TIMING)
	mkdir -p $(CONV_TIMING)
	sed -e 's/122.88 MHz/164 MHz/' -e 's/245.76 MHz/328 MHz/' constraints/sbfd_top.lpf > $(CONV_TIMING)/conv_timing.lpf
	TMPDIR=/tmp yosys -q -l $(CONV_TIMING)/yosys.log -p " \
	  read_slang --top conv_timing_top -v $(shell yosys-config --datdir)/ecp5/cells_bb.v $(CONV_RTL) \
	    tb/conv/conv_timing_top.sv; \
	  hierarchy -check -top conv_timing_top; \
	  synth_ecp5 -nowidelut -top conv_timing_top -json $(CONV_TIMING)/conv_timing_top.json; \
	  tee -o $(CONV_TIMING)/conv_timing_top.stat stat"
	$(MAKE) -j3 -k $(addprefix conv-pnr-seed,$(CONV_PNR_SEEDS)) || true
	$(PYTHON) flow/timing_report.py --ooc 164 $(foreach seed,$(CONV_PNR_SEEDS),$(CONV_TIMING)/seed$(seed))

$(addprefix conv-pnr-seed,$(CONV_PNR_SEEDS)): conv-pnr-seed%:
	mkdir -p $(CONV_TIMING)/seed$*
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(CONV_TIMING)/conv_timing_top.json \
	  --lpf $(CONV_TIMING)/conv_timing.lpf --seed $* --report $(CONV_TIMING)/seed$*/report.json \
	  --log $(CONV_TIMING)/seed$*/nextpnr.log -q

test: conv-test
