# Host port, register bus, sequencer and trace: lint, testbench and out-of-context timing

HOST_BUILD := $(BUILD)/host
HOST_LIB := rtl/lib/lib_reset_sync.sv rtl/lib/lib_sync_bit.sv rtl/lib/cdc_reset_link.sv rtl/lib/cdc_handshake.sv
HOST_RTL := rtl/shell/shell_host_pkg.sv $(HOST_LIB) rtl/shell/shell_usb_fifo.sv rtl/shell/shell_host.sv \
  rtl/shell/shell_regs.sv rtl/shell/shell_root_ce.sv rtl/shell/shell_trace.sv rtl/shell/shell_sequencer.sv
HOST_TB := tb/models/usb_host_model.sv tb/host/tb_host_core.sv tb/host/tb_host_memory.sv tb/host/tb_host.sv
HOST_UNITS := shell_usb_fifo shell_host shell_regs shell_root_ce shell_trace shell_sequencer
HOST_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN

.PHONY: host-lint host-test host-ooc

host-lint:
	for unit in $(HOST_UNITS); do \
	  echo "lint $$unit"; \
	  verilator --lint-only -Wall tb/host/lint.vlt --top-module $$unit $(HOST_RTL) || exit 1; \
	  TMPDIR=/tmp yosys -q -p "read_slang --top $$unit $(HOST_RTL)" || exit 1; \
	done

host-test:
	rm -rf $(HOST_BUILD)/verilator
	mkdir -p $(HOST_BUILD)
	$(HOST_VERILATOR) --top-module tb_host -Mdir $(HOST_BUILD)/verilator $(HOST_RTL) $(HOST_TB) \
	  > $(HOST_BUILD)/build.log 2>&1 || (tail -40 $(HOST_BUILD)/build.log; false)
	$(HOST_BUILD)/verilator/Vtb_host | tee $(HOST_BUILD)/host-test.log
	grep -Eq '^\[tb_host\] [0-9]+ passed, 0 failed$$' $(HOST_BUILD)/host-test.log

# Time each unit alone with every clock a third above its own rate: usb_clk 133 MHz, core_clk 65 MHz and
# sys_clk 164 MHz. The pin registers of the bridge port can only be packed against placed pins, so they are
# made ordinary flip-flops for this run, and the bus drivers plain logic.
HOST_OOC := $(HOST_BUILD)/ooc

host-ooc:
	rm -rf $(HOST_OOC)
	for unit in $(HOST_UNITS); do \
	  mkdir -p $(HOST_OOC)/$$unit; \
	  echo "synthesize $$unit"; \
	  TMPDIR=/tmp yosys -q -l $(HOST_OOC)/$$unit/yosys.log -p "read_slang --top $$unit $(HOST_RTL); \
	    synth_ecp5 -nowidelut -top $$unit; setattr -unset syn_useioff; tribuf -formal; \
	    tee -q -o $(HOST_OOC)/$$unit/$$unit.stat stat; write_json $(HOST_OOC)/$$unit/$$unit.json" || exit 1; \
	  echo "place and route $$unit"; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pre-pack tb/host/ooc_clocks.py \
	    --json $(HOST_OOC)/$$unit/$$unit.json --report $(HOST_OOC)/$$unit/report.json \
	    --log $(HOST_OOC)/$$unit/nextpnr.log -q; \
	done
	$(PYTHON) tb/host/ooc_check.py $(addprefix $(HOST_OOC)/,$(HOST_UNITS))

test: host-test
