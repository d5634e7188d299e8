# Transform, modulator, demodulator and core wrappers

FFT_RTL := rtl/core/generated/sic_twiddle_pkg.sv rtl/core/wrappers/fpga/sic_sram_1r1w.sv \
	rtl/core/sic_fft_delay.sv rtl/core/sic_fft.sv rtl/core/sic_modulator.sv rtl/core/sic_demodulator.sv

.PHONY: wrappers-test fft-lint fft-test fft-ooc

wrappers-test:
	BUILD=$(abspath $(BUILD)) $(PYTHON) tb/wrappers/run_wrappers.py

fft-lint:
	for unit in sic_fft sic_modulator sic_demodulator; do \
	  verilator --lint-only -Wall --top-module $$unit $(FFT_RTL) || exit 1; \
	  echo "lint $$unit clean"; \
	done

fft-test: fft-lint
	BUILD=$(abspath $(BUILD)) $(PYTHON) tb/fft/run_fft.py
	BUILD=$(abspath $(BUILD)) $(PYTHON) tb/fft/run_modem.py

fft-ooc:
	BUILD=$(abspath $(BUILD)) flow/fft_ooc.sh
