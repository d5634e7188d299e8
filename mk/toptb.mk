# Top-level testbench on sbfd_top with the converter, SDRAM and USB host models

TOPTB_BUILD := $(BUILD)/toptb
TOPTB_CASE ?= tests/cases/top_chain3x1
TOPTB_SEED ?= 1
# Runs of the main case. The resets and trace phases read no unit register of the local bus, which the
# model checks of every run require, so they run with the bursts and host phases.
TOPTB_PHASES ?= resets+bursts trace+host
TOPTB_PLL ?= tb/top/ehxplll_fast.v
TOPTB_PACKAGES := $(sort $(shell find rtl -name '*_pkg.sv' -not -path 'rtl/core/wrappers/silicon/*'))
TOPTB_DIRS := rtl/lib rtl/shell rtl/core/wrappers/fpga rtl/core rtl/top tb/models/ecp5
TOPTB_SOURCES := $(TOPTB_PACKAGES) $(addprefix -y ,$(TOPTB_DIRS)) +libext+.sv+.v $(TOPTB_PLL) \
  tb/models/conv_model.sv tb/models/sdram_model.sv tb/models/usb_host_model.sv tb/models/sbfd_board.sv \
  tb/top/tb_top.sv
# The C++ is built at -O2 rather than Verilator's default -Os. That costs about a minute more of
# compilation at three jobs and saves about a quarter of the simulation time.
# MAKEFLAGS is cleared so that the C++ compile runs its own three jobs at once. Verilator otherwise joins
# the job server of an outer make -j and waits for slots behind the other targets of make test.
TOPTB_VERILATOR := MAKEFLAGS= verilator --binary --timing -j 3 --timescale 1ns/1ps -O2 --top-module tb_top \
  -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2 tb/top/lint.vlt -Wall

TOPTB_RUNS := $(addprefix top-test-,$(sort $(TOPTB_PHASES) offset lockloss))

.PHONY: top-lint top-vectors top-build top-test $(TOPTB_RUNS) top-test-full

top-lint:
	verilator --lint-only --timing --timescale 1ns/1ps --top-module tb_top tb/top/lint.vlt -Wall $(TOPTB_SOURCES)
	@echo "top-level testbench lint clean"

top-vectors:
	$(PYTHON) tb/top/make_vectors.py --case $(TOPTB_CASE) --out $(TOPTB_BUILD)/vectors --check-model --abort-variants --abort-chain

top-build:
	mkdir -p $(TOPTB_BUILD)
	$(TOPTB_VERILATOR) -Mdir $(TOPTB_BUILD)/obj $(TOPTB_SOURCES) > $(TOPTB_BUILD)/build.log 2>&1 \
	  || (tail -40 $(TOPTB_BUILD)/build.log; false)

# Each run starts from its own power-up, so the main case's runs and the capture-offset and lock-loss
# phases run as separate processes of one binary, each with its own log and summary line.
# The summary line is the verdict, so a crash or a time-out without it fails too, and so does any
# %Error of the design's own simulation checks.
$(TOPTB_RUNS): top-test-%: top-lint top-vectors top-build
	$(TOPTB_BUILD)/obj/Vtb_top +vectors=$(TOPTB_BUILD)/vectors +seed=$(TOPTB_SEED) +phases=$* \
	  | tee $(TOPTB_BUILD)/top-test-$*.log
	! grep -n '%Error' $(TOPTB_BUILD)/top-test-$*.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(TOPTB_BUILD)/top-test-$*.log

# Sum the main run without a summary line of its own, so that CI counts every check once
top-test: $(addprefix top-test-,$(TOPTB_PHASES))
	@cat $(foreach phase,$(TOPTB_PHASES),$(TOPTB_BUILD)/top-test-$(phase).log) | awk \
	  '/^[0-9]+ passed, 0 failed$$/ { runs++; sum += $$1 } \
	   END { printf "top-test: %d checks passed in %d runs ($(TOPTB_PHASES))\n", sum, runs; \
	         exit runs != $(words $(TOPTB_PHASES)) }'

# One 80-slot burst through the four steps at top level, from the first burst of make model-cases-full,
# with the memory rates, the stream errors and the step durations reported and checked
TOPTB_FULL := $(TOPTB_BUILD)/full

top-test-full:
	test -f $(BUILD)/cases/core_full80/case.json || $(MAKE) model-cases-full
	$(PYTHON) tb/top/make_vectors.py --case $(BUILD)/cases/core_full80 --out $(TOPTB_FULL)/vectors --check-model
	mkdir -p $(TOPTB_FULL)
	$(TOPTB_VERILATOR) -GMAX_SLOTS=80 -Mdir $(TOPTB_FULL)/obj $(TOPTB_SOURCES) > $(TOPTB_FULL)/build.log 2>&1 \
	  || (tail -40 $(TOPTB_FULL)/build.log; false)
	$(TOPTB_FULL)/obj/Vtb_top +vectors=$(TOPTB_FULL)/vectors +seed=$(TOPTB_SEED) +phases=full +timeout_ms=3000 \
	  | tee $(TOPTB_FULL)/top-test.log
	! grep -n '%Error' $(TOPTB_FULL)/top-test.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(TOPTB_FULL)/top-test.log

test: top-test top-test-offset top-test-lockloss

# Line coverage of the RTL by every phase of the top-level testbench, for a release. Each phase writes
# its own coverage file from the coverage binary, and the merged file is judged.
TOPTB_COVERAGE := $(TOPTB_BUILD)/coverage
TOPTB_COVERAGE_PHASES := all offset lockloss
TOPTB_COVERAGE_RUNS := $(addprefix top-coverage-,$(TOPTB_COVERAGE_PHASES))

.PHONY: top-coverage top-coverage-build $(TOPTB_COVERAGE_RUNS)

top-coverage-build: top-vectors
	mkdir -p $(TOPTB_COVERAGE)
	$(TOPTB_VERILATOR) --coverage-line -Mdir $(TOPTB_COVERAGE)/obj $(TOPTB_SOURCES) > $(TOPTB_COVERAGE)/build.log 2>&1 \
	  || (tail -40 $(TOPTB_COVERAGE)/build.log; false)

$(TOPTB_COVERAGE_RUNS): top-coverage-%: top-coverage-build
	rm -f $(TOPTB_COVERAGE)/coverage-$*.dat
	$(TOPTB_COVERAGE)/obj/Vtb_top +vectors=$(TOPTB_BUILD)/vectors +seed=$(TOPTB_SEED) +phases=$* \
	  +verilator+coverage+file+$(TOPTB_COVERAGE)/coverage-$*.dat | tee $(TOPTB_COVERAGE)/top-test-$*.log
	! grep -n '%Error' $(TOPTB_COVERAGE)/top-test-$*.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(TOPTB_COVERAGE)/top-test-$*.log

# Check every phase's file before the merge, because verilator_coverage merges an empty file without a word
top-coverage: $(TOPTB_COVERAGE_RUNS)
	rm -f $(TOPTB_COVERAGE)/coverage.dat
	for phase in $(TOPTB_COVERAGE_PHASES); do \
	  test -s $(TOPTB_COVERAGE)/coverage-$$phase.dat || { echo "FAIL no coverage file of phase $$phase"; exit 1; }; \
	done
	verilator_coverage --write $(TOPTB_COVERAGE)/coverage.dat \
	  $(foreach phase,$(TOPTB_COVERAGE_PHASES),$(TOPTB_COVERAGE)/coverage-$(phase).dat)
	$(PYTHON) flow/line_coverage.py $(TOPTB_COVERAGE)/coverage.dat --out $(TOPTB_COVERAGE)/annotated --rtl rtl
