# Host port, register bus, sequencer and trace: lint, testbench and out-of-context timing

HOST_BUILD := $(BUILD)/host
HOST_LIB := rtl/lib/lib_reset_sync.sv rtl/lib/lib_sync_bit.sv rtl/lib/cdc_reset_link.sv rtl/lib/cdc_handshake.sv
HOST_RTL := rtl/shell/shell_host_pkg.sv $(HOST_LIB) rtl/shell/shell_usb_fifo.sv rtl/shell/shell_host.sv \
  rtl/shell/shell_regs.sv rtl/shell/shell_root_ce.sv rtl/shell/shell_trace.sv rtl/shell/shell_sequencer.sv
HOST_TB := tb/models/usb_host_model.sv tb/host/tb_host_core.sv tb/host/tb_host_memory.sv tb/host/tb_host_unit.sv \
  tb/host/tb_host.sv
HOST_CELLS := $(addprefix tb/models/ecp5/,BB.v OFS1P3IX.v OFS1P3JX.v IFS1P3IX.v IFS1P3JX.v)
HOST_UNITS := shell_usb_fifo shell_host shell_regs shell_root_ce shell_trace shell_sequencer
HOST_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN

.PHONY: host-lint host-test host-test-bad-latency host-seq-cases host-equiv host-ooc

host-lint:
	for unit in $(HOST_UNITS); do \
	  echo "lint $$unit"; \
	  verilator --lint-only -Wall tb/host/lint.vlt --top-module $$unit $(HOST_RTL) $(HOST_CELLS) || exit 1; \
	  TMPDIR=/tmp yosys -q -p "read_slang --top $$unit $(HOST_RTL) $(HOST_CELLS)" || exit 1; \
	done

host-test:
	rm -rf $(HOST_BUILD)/verilator
	mkdir -p $(HOST_BUILD)
	$(HOST_VERILATOR) --top-module tb_host -Mdir $(HOST_BUILD)/verilator $(HOST_RTL) $(HOST_CELLS) $(HOST_TB) \
	  > $(HOST_BUILD)/build.log 2>&1 || (tail -40 $(HOST_BUILD)/build.log; false)
	$(HOST_BUILD)/verilator/Vtb_host | tee $(HOST_BUILD)/host-test.log
	grep -Eq '^\[tb_host\] [0-9]+ passed, 0 failed$$' $(HOST_BUILD)/host-test.log
	$(MAKE) host-test-bad-latency

# Local bus stand-ins that answer a clock late must fail the bus check
host-test-bad-latency:
	$(HOST_BUILD)/verilator/Vtb_host +unit_latency=3 > $(HOST_BUILD)/bad-latency.log 2>&1; \
	  echo "== bad latency: $$(grep -E '^\[tb_host\] [0-9]+ passed' $(HOST_BUILD)/bad-latency.log)"; \
	  grep -q 'FAIL: local bus' $(HOST_BUILD)/bad-latency.log && \
	  grep -Eq '^\[tb_host\] [0-9]+ passed, [1-9][0-9]* failed$$' $(HOST_BUILD)/bad-latency.log || \
	  (echo "FAIL  a late local bus answer was not caught"; false)

# Sequencer commands, resets and header words placed clock by clock against each other, outside CI
host-seq-cases:
	rm -rf $(HOST_BUILD)/seq-cases
	mkdir -p $(HOST_BUILD)
	$(HOST_VERILATOR) --assert --top-module tb_seq_cases -Mdir $(HOST_BUILD)/seq-cases rtl/shell/shell_host_pkg.sv \
	  rtl/lib/lib_reset_sync.sv rtl/lib/lib_sync_bit.sv rtl/shell/shell_sequencer.sv tb/host/tb_seq_cases.sv \
	  > $(HOST_BUILD)/seq-cases.log 2>&1 || (tail -40 $(HOST_BUILD)/seq-cases.log; false)
	$(HOST_BUILD)/seq-cases/Vtb_seq_cases | tee $(HOST_BUILD)/seq-cases-run.log
	grep -Eq '^\[tb_seq_cases\] [0-9]+ passed, 0 failed$$' $(HOST_BUILD)/seq-cases-run.log

# USB and host port equivalence with a baseline commit, each with a planted fault that must stay
# unproven, outside CI
HOST_EQUIV_BASE ?= d578fb3

host-equiv:
	TMPDIR=/tmp $(PYTHON) tb/host/equiv_baseline.py --base $(HOST_EQUIV_BASE) --work $(HOST_BUILD)/equiv

# Time each unit alone with every clock a third above its own rate: usb_clk 133 MHz, core_clk 65 MHz and
# sys_clk 164 MHz. Each unit sits in a generated harness that registers every input and output, so no port
# is left untimed or folded to a constant. The bridge port has pins on its ports and is timed bare instead.
# Its pin registers can only be packed against placed pins, so they are made ordinary flip-flops for this
# run, and the bus drivers plain logic. A unit passes when the committed seed (no --seed option) and one
# of the others meet every clock. The crossings of the committed seed are checked on the routed netlist.
HOST_OOC := $(HOST_BUILD)/ooc
HOST_OOC_UNITS := shell_host shell_trace shell_root_ce shell_regs shell_sequencer
HOST_OOC_SEEDS := committed 1 2 3
HOST_OOC_JOBS := 3
HOST_CDC_UNITS := shell_host shell_trace shell_root_ce shell_regs
HOST_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pre-pack tb/host/ooc_clocks.py

host-ooc:
	rm -rf $(HOST_OOC)
	for unit in $(HOST_OOC_UNITS); do \
	  mkdir -p $(HOST_OOC)/$$unit; \
	  echo "synthesize $$unit in its harness"; \
	  TMPDIR=/tmp yosys -q -p "read_slang --top $$unit $(HOST_RTL); write_json $(HOST_OOC)/$$unit/ports.json" \
	    || exit 1; \
	  $(PYTHON) tb/host/ooc_harness.py $$unit $(HOST_OOC)/$$unit/ports.json $(HOST_OOC)/$$unit/harness.sv \
	    || exit 1; \
	  TMPDIR=/tmp yosys -q -l $(HOST_OOC)/$$unit/yosys.log -p "read_slang --top ooc_$$unit $(HOST_RTL) \
	    $(HOST_OOC)/$$unit/harness.sv; synth_ecp5 -nowidelut -top ooc_$$unit; \
	    tee -q -o $(HOST_OOC)/$$unit/$$unit.stat stat; write_json $(HOST_OOC)/$$unit/$$unit.json" || exit 1; \
	done
	mkdir -p $(HOST_OOC)/shell_usb_fifo
	@echo "synthesize shell_usb_fifo bare"
	TMPDIR=/tmp yosys -q -l $(HOST_OOC)/shell_usb_fifo/yosys.log -p "read_slang --top shell_usb_fifo $(HOST_RTL) $(HOST_CELLS); \
	  synth_ecp5 -nowidelut -top shell_usb_fifo; setattr -unset syn_useioff; tribuf -formal; \
	  tee -q -o $(HOST_OOC)/shell_usb_fifo/shell_usb_fifo.stat stat; \
	  write_json $(HOST_OOC)/shell_usb_fifo/shell_usb_fifo.json"
	@echo "place and route seeds $(HOST_OOC_SEEDS) of every unit, $(HOST_OOC_JOBS) at a time"
	for unit in $(HOST_OOC_UNITS) shell_usb_fifo; do \
	  for seed in $(HOST_OOC_SEEDS); do echo $$unit $$seed; done; \
	done | xargs -P $(HOST_OOC_JOBS) -n 2 sh -c 'mkdir -p $(HOST_OOC)/$$0/seed-$$1; \
	  option="--seed $$1"; \
	  if [ $$1 = committed ]; then option="--write $(HOST_OOC)/$$0/seed-$$1/routed.json --detailed-timing-report"; fi; \
	  echo "place and route $$0 seed $$1"; \
	  $(HOST_PNR) $$option --json $(HOST_OOC)/$$0/$$0.json --report $(HOST_OOC)/$$0/seed-$$1/report.json \
	    --log $(HOST_OOC)/$$0/seed-$$1/nextpnr.log -q || true'
	status=0; \
	for unit in $(HOST_CDC_UNITS); do \
	  run=$(HOST_OOC)/$$unit/seed-committed; \
	  echo "crossings of $$unit"; \
	  SYNC_DELAYS_CSV=$$run/sync_delays.csv nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	    --json $$run/routed.json --no-pack --no-place --no-route --run flow/sync_delays.py \
	    --log $$run/sync_delays.log -q || status=1; \
	  $(PYTHON) flow/check_cdc.py --netlist $$run/routed.json --report $$run/report.json \
	    --delays $$run/sync_delays.csv --unit || status=1; \
	done; \
	$(PYTHON) tb/host/ooc_check.py $(foreach unit,$(HOST_OOC_UNITS) shell_usb_fifo,\
	  $(foreach seed,$(HOST_OOC_SEEDS),$(HOST_OOC)/$(unit)/seed-$(seed))) || status=1; \
	exit $$status

test: host-test
