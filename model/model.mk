# Reference model

MODEL_BUILD ?= build/model/reference
MODEL_PYTHON := env OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3
MODEL_CASES := $(sort $(wildcard tests/cases/ilv_*.txt))

.PHONY: reference sweep

# Check the store layout and the permutation, then run the worked cases
reference:
	$(MODEL_PYTHON) model/check_store.py
	$(MODEL_PYTHON) model/check_permutation.py
	$(MODEL_PYTHON) model/ilv_model.py --quiet $(MODEL_CASES)

$(MODEL_BUILD)/ilv_sweep: model/ilv_sweep.c
	mkdir -p $(@D)
	$(CC) -O2 -Wall -Wextra -Werror -o $@ $<

# Sweep the sustained rate and rewrite the committed summary
sweep: $(MODEL_BUILD)/ilv_sweep
	$(MODEL_PYTHON) model/sweep.py --binary $< --output model/sweep_summary.txt
