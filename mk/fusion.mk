# Fusion and interpolation unit

.PHONY: fusion-test fusion-ooc

fusion-test:
	BUILD=$(abspath $(BUILD)) $(PYTHON) tb/fusion/run_fusion.py

fusion-ooc:
	$(MAKE) ooc TOP=sic_fusion FREQ=65
