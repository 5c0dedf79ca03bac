MODEL_PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) -m model.gen_cases --out tests/cases

model-test:
	$(MODEL_PYTHON) -m model.selftest
	$(MODEL_PYTHON) -m model.gen_cases --out tests/cases --check
