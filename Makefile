# Tenrec-MIPGEN build

SHELL := /bin/bash
export TMPDIR := /tmp
export TERM ?= xterm

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/mipgen.toml

.PHONY: all ci cases tables unit signoff-quick signoff-early clean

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

# Lock, design and bench checks, as CI runs them
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/quick

-include flow.mk
-include model.mk

# Landing checks, as .ci/run calls them
ci:
	bash scripts/ci.sh
