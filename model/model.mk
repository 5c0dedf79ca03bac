MODEL_PYTHON ?= python3

.PHONY: cases model-test

# the cases' vectors, then the list of their events whose first step declares a jet, which reads every case's
# candidates, tb/make_stress.py's among them
cases:
	$(MODEL_PYTHON) -m model.gen_cases --out tests/cases
	$(MODEL_PYTHON) -m model.first_steps --out tests/cases

model-test:
	$(MODEL_PYTHON) -m model.selftest
	$(MODEL_PYTHON) -m model.gen_cases --out tests/cases --check
	$(MODEL_PYTHON) -m model.first_steps --out tests/cases --check
