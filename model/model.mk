MODEL_PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) -m model.gen_cases --out tests/cases
