# ============================================================================
# TESTBENCH CASES
# ============================================================================

PYTHON ?= python3

.PHONY: cases

# Expected beats, register writes and gyro samples for every run, from the
# reference model
cases:
	$(PYTHON) model/gen_cases.py
