MODEL_PYTHON ?= python3
MODEL_SCRIPT := model/oatmeal_model.py
CASES_DIR := tests/cases

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) $(MODEL_SCRIPT) cases $(CASES_DIR)

model-test:
	$(MODEL_PYTHON) $(MODEL_SCRIPT) selftest $(CASES_DIR)
