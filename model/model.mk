MODEL_PYTHON ?= python3

.PHONY: model cases

model:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

cases:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/make_cases.py tests/cases
