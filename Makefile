# Tenrec-MIPGEN build

SHELL := /bin/bash
export TMPDIR := /tmp
export TERM ?= xterm

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/mipgen.toml

.PHONY: all ci cases tables unit signoff signoff-quick signoff-early clean

all: place

# Test cases and tables from the reference model
cases:
	$(PYTHON) model/gen_cases.py

tables:
	$(PYTHON) model/gen_tables.py

# Unit tests of the arithmetic
unit:
	$(PYTHON) tests/unit/filter/run_filter_test.py
	$(PYTHON) tests/unit/format/run.py

# Lock, design, bench, mutants and coverage checks, as CI runs them
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/quick

# Layout to GDS, the whole sign-off and the project's own checks (SIGNOFF_RECORD=1 records the run)
signoff:
	bash scripts/signoff.sh

include flow.mk
include model.mk
-include signoff_checks.mk
-include correlation.mk
-include power.mk
include views_check.mk

# Landing checks, as .ci/run calls them
ci:
	bash scripts/ci.sh
