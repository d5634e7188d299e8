# Planted faults

FAULTS_BUILD := $(BUILD)/faults
FAULTS_TABLE ?= faults/table.csv
FAULTS_JOBS ?= 4

.PHONY: faults faults-selftest

faults-selftest:
	$(PYTHON) flow/faults/selftest.py $(FAULTS_BUILD)/selftest

# Plant every active row in its own copy of the tree and require its check to fail there
faults: faults-selftest
	$(PYTHON) flow/faults/run.py --table $(FAULTS_TABLE) --out $(FAULTS_BUILD) --jobs $(FAULTS_JOBS)

test: faults
