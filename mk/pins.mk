# Clocks, pins, constraints and the FPGA flow

PINS_BUILD := $(BUILD)/integrator
SYNTH_DIR := $(PINS_BUILD)/synth
PACK_DIR := $(PINS_BUILD)/pack
PNR_DIR := $(PINS_BUILD)/pnr
OOC_DIR := $(PINS_BUILD)/ooc
LPF := constraints/sbfd_top.lpf
PIN_PLAN := constraints/pin_plan.csv
BANK_PLAN := constraints/bank_plan.csv
CLOCK_PLAN := constraints/clock_plan.csv

# FPGA view of the RTL: the packages, then module search paths, so that only the modules below the top
# are read
FPGA_PACKAGES := $(sort $(shell find rtl -name '*_pkg.sv' -not -path 'rtl/core/wrappers/silicon/*'))
FPGA_LIBDIRS := rtl/lib rtl/shell rtl/core/wrappers/fpga rtl/core rtl/top
FPGA_SOURCES := $(FPGA_PACKAGES) $(foreach dir,$(FPGA_LIBDIRS),-y $(dir)) --libext .sv

# Units that can be left out of the top level for a quicker build, for example SBFD_OMIT=CORE
SBFD_OMIT ?=
SBFD_DEFINES := $(foreach unit,$(SBFD_OMIT),-D SBFD_OMIT_$(unit))
PINS_JOBS ?= 4
SEEDS := 1 2 3 4

.PHONY: synth ports pack lpfcheck pnr ooc pinplan pinplan-doc clocks-test clocks-route usb-clock-test pins-test pins-lint
.PHONY: $(addprefix pnr-seed,$(SEEDS))

synth:
	@echo "units left out of sbfd_top: $(or $(SBFD_OMIT),none)"
	flow/synth.sh $(SYNTH_DIR) sbfd_top "$(SBFD_DEFINES)" $(FPGA_SOURCES)

pack: synth
	flow/pack.sh $(SYNTH_DIR)/sbfd_top.json $(LPF) $(PACK_DIR)

pinplan:
	$(PYTHON) flow/pinplan.py --plan $(PIN_PLAN) --banks $(BANK_PLAN) --compare doc/pin_plan.rst

pinplan-doc:
	$(PYTHON) flow/pinplan.py --plan $(PIN_PLAN) --banks $(BANK_PLAN) --write doc/pin_plan.rst

ports:
	flow/ports.sh $(PINS_BUILD)/ports sbfd_top "$(SBFD_DEFINES)" $(FPGA_SOURCES)

lpfcheck: ports pinplan
	$(PYTHON) flow/check_lpf.py --lpf $(LPF) --plan $(PIN_PLAN) --banks $(BANK_PLAN) --clocks $(CLOCK_PLAN) \
	  --netlist $(PINS_BUILD)/ports/sbfd_top.ports.json --top sbfd_top

# Place and route every seed side by side, then judge them together, the committed seed first. The
# crossing check and the placement picture use the committed seed. Seed 1 of the release netlist was
# still routing after an hour with 60,000 overused wires, so seed 3 is committed.
COMMITTED_SEED := 3
JUDGED_SEEDS := $(COMMITTED_SEED) $(filter-out $(COMMITTED_SEED),$(SEEDS))
COMMITTED_RUN := $(PNR_DIR)/seed$(COMMITTED_SEED)

# Stop a seed that has not routed in this many minutes. It then has no report and counts as not met.
PNR_MINUTES ?= 50

pnr: synth
	$(MAKE) -j$(PINS_JOBS) -k $(addprefix pnr-seed,$(SEEDS)) || true
	status=0; \
	$(PYTHON) flow/timing_report.py --clocks $(CLOCK_PLAN) --omit "$(SBFD_OMIT)" \
	  $(foreach seed,$(JUDGED_SEEDS),$(PNR_DIR)/seed$(seed)) || status=1; \
	$(PYTHON) flow/check_cdc.py --netlist $(COMMITTED_RUN)/routed.json --report $(COMMITTED_RUN)/report.json \
	  --delays $(COMMITTED_RUN)/sync_delays.csv --list $(COMMITTED_RUN)/crossings.csv || status=1; \
	$(PYTHON) flow/draw_placement.py $(COMMITTED_RUN)/routed.json $(COMMITTED_RUN)/placement.png \
	  --table $(COMMITTED_RUN)/units.rst || status=1; \
	exit $$status

$(addprefix pnr-seed,$(SEEDS)): pnr-seed%:
	rm -rf $(PNR_DIR)/seed$*
	PNR_MINUTES=$(PNR_MINUTES) flow/pnr.sh $(SYNTH_DIR)/sbfd_top.json $(LPF) $(PNR_DIR)/seed$* $*

# Time one unit alone, for example make ooc TOP=shell_clocks FREQ=164
ooc:
	test -n "$(TOP)" && test -n "$(FREQ)"
	rm -rf $(OOC_DIR)/$(TOP)
	flow/ooc.sh $(OOC_DIR)/$(TOP) $(TOP) $(FREQ) "$(SBFD_DEFINES)" $(FPGA_SOURCES) \
	  $$(grep -lE '^module $(TOP)\b' -r rtl --include='*.sv' | grep -v wrappers/silicon)
	$(PYTHON) flow/timing_report.py --ooc $(FREQ) $(OOC_DIR)/$(TOP)

# Clock unit testbench in Verilator and Icarus
CLOCKS_TB_SOURCES := rtl/lib/lib_reset_sync.sv rtl/lib/lib_sync_bit.sv rtl/shell/shell_clocks.sv \
  tb/models/ecp5/ehxplll.v tb/models/ecp5/CLKDIVF.v tb/models/ecp5/ECLKSYNCB.v tb/models/ecp5/ECLKBRIDGECS.v \
  tb/clocks/tb_shell_clocks.sv

clocks-test:
	rm -rf $(PINS_BUILD)/clocks
	mkdir -p $(PINS_BUILD)/clocks
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_shell_clocks \
	  -Mdir $(PINS_BUILD)/clocks/verilator $(CLOCKS_TB_SOURCES) > $(PINS_BUILD)/clocks.build.log 2>&1 \
	  || (tail -40 $(PINS_BUILD)/clocks.build.log; false)
	$(PINS_BUILD)/clocks/verilator/Vtb_shell_clocks
	iverilog -g2012 -s tb_shell_clocks -o $(PINS_BUILD)/clocks/tb.vvp $(CLOCKS_TB_SOURCES)
	vvp -n $(PINS_BUILD)/clocks/tb.vvp

# USB clock unit testbench in Icarus, on the full PLL model and on the one of the long runs
USB_CLOCK_TB_SOURCES := rtl/lib/lib_reset_sync.sv rtl/shell/shell_usb_clock.sv tb/models/ecp5/DCCA.v \
  tb/clocks/tb_usb_clock.sv

usb-clock-test:
	mkdir -p $(PINS_BUILD)/usb_clock
	for model in tb/models/ecp5/ehxplll.v tb/top/ehxplll_fast.v; do \
	  echo "shell_usb_clock on $$model"; \
	  iverilog -g2012 -s tb_usb_clock -o $(PINS_BUILD)/usb_clock/tb.vvp $(USB_CLOCK_TB_SOURCES) $$model || exit 1; \
	  vvp -n $(PINS_BUILD)/usb_clock/tb.vvp | tee $(PINS_BUILD)/usb_clock/test.log; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(PINS_BUILD)/usb_clock/test.log | tail -n 1 \
	    | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || exit 1; \
	done

LINT_PACKAGES := $(filter-out $(if $(filter CORE,$(SBFD_OMIT)),rtl/core/%),$(FPGA_PACKAGES))

pins-lint:
	verilator --lint-only -Wall --top-module sbfd_top $(foreach unit,$(SBFD_OMIT),-DSBFD_OMIT_$(unit)) \
	  flow/pins_lint.vlt rtl/core/core_lint.vlt $$(yosys-config --datdir)/ecp5/cells_bb.v flow/lint_cells.v \
	  $(LINT_PACKAGES) \
	  $(foreach dir,$(FPGA_LIBDIRS),-y $(dir)) +libext+.sv rtl/top/sbfd_top.sv
	@echo "sbfd_top lint clean"

# Route the clock unit alone with its parity window on four seeds and judge its crossings on each
CLOCKS_ROUTE := $(PINS_BUILD)/clocks-route
CLOCKS_ROUTE_SEEDS := 1 2 3 4
CLOCKS_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context

clocks-route:
	rm -rf $(CLOCKS_ROUTE)
	flow/ooc.sh $(CLOCKS_ROUTE) shell_clocks 164 "" $(FPGA_SOURCES) rtl/shell/shell_clocks.sv
	status=0; \
	for seed in $(CLOCKS_ROUTE_SEEDS); do \
	  run=$(CLOCKS_ROUTE)/seed$$seed; mkdir -p $$run; \
	  echo "seed $$seed"; \
	  $(CLOCKS_PNR) --json $(CLOCKS_ROUTE)/shell_clocks.json --freq 164 --seed $$seed --placer static \
	    --pre-place flow/place_parity.py --report $$run/report.json --detailed-timing-report \
	    --write $$run/routed.json --log $$run/nextpnr.log -q || status=1; \
	  SYNC_DELAYS_CSV=$$run/sync_delays.csv $(CLOCKS_PNR) --json $$run/routed.json --no-pack --no-place \
	    --no-route --run flow/sync_delays.py --log $$run/sync_delays.log -q || status=1; \
	  $(PYTHON) flow/check_cdc.py --netlist $$run/routed.json --report $$run/report.json \
	    --delays $$run/sync_delays.csv --list $$run/crossings.csv || status=1; \
	done; \
	exit $$status

# Checks of the pin, LPF and crossing checkers themselves, with planted faults
pins-test:
	$(PYTHON) tests/flow/test_pin_checks.py
	$(PYTHON) tests/flow/test_cdc_check.py
	$(PYTHON) tests/flow/test_draw_placement.py

test: pins-test clocks-test usb-clock-test
