# Bit-exact model, generated constants and test vectors

MODEL_BUILD := $(BUILD)/model
MODEL_ROM_DIR := rtl/core/generated
MODEL_ROM_FILES := sic_twiddle_pkg.sv sic_twiddle_rom.hex sic_pilot_pkg.sv
MODEL_CASES := core_chain2x4 core_edge top_chain3x1 core_length

.PHONY: model-rom model-rom-check model-cases model-cases-check model-cases-full model-depth

model-rom:
	$(PYTHON) model/gen_rom.py --out $(MODEL_ROM_DIR)

model-rom-check:
	rm -rf $(MODEL_BUILD)/rom
	$(PYTHON) model/gen_rom.py --out $(MODEL_BUILD)/rom
	for file in $(MODEL_ROM_FILES); do cmp $(MODEL_ROM_DIR)/$$file $(MODEL_BUILD)/rom/$$file || exit 1; done
	@echo "generated constants match"

model-cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_fft_cases.py --out tests/cases/fft

model-cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	cmp tests/cases/README.md $(MODEL_BUILD)/cases/README.md
	for name in $(MODEL_CASES); do diff -r -q tests/cases/$$name $(MODEL_BUILD)/cases/$$name || exit 1; done
	$(PYTHON) model/gen_fft_cases.py --out $(MODEL_BUILD)/cases/fft
	diff -r -q tests/cases/fft $(MODEL_BUILD)/cases/fft
	@echo "test vectors match"

model-cases-full:
	$(PYTHON) model/gen_cases.py --full --out $(BUILD)/cases

model-depth:
	$(PYTHON) model/run_depth.py --out $(MODEL_BUILD)/depth

test: model-rom-check model-cases-check
