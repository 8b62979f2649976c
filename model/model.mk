# ----------------------------------------------------------------------
# model.mk : reference model self-check and vector cases
# ----------------------------------------------------------------------

PYTHON       ?= python3
MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
MODEL_CASES  := tests/cases

.PHONY: check-model vectors

check-model:
	$(MODEL_PYTHON) model/check_model.py

# Fails when the committed cases differ from the generator's output
vectors:
	$(MODEL_PYTHON) model/gen_vectors.py --check $(MODEL_CASES)
