# Model unit tests

.PHONY: model-test

# Fail on a missing pytest, and through its exit status on an empty collection
model-test:
	@$(PYTHON) -c "import pytest" || { echo "model-test: pytest is not installed"; exit 1; }
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

test: model-test
