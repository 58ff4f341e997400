# Power by unit and by group, on the final layout and its sign-off

PYTHON ?= python3
POWER_DB ?= build/mipgen/final.odb
POWER_SIGNOFF ?= build/signoff/mipgen
POWER_LIMITS ?= signoff/mipgen.limits.toml
POWER_WORK ?= build/checks/power-breakdown
POWER_LOG := build/checks/power-breakdown.log
POWER_ARGS ?=

.PHONY: power-breakdown test-power-breakdown

# Split sign-off's power at the workload by unit and by group
power-breakdown: $(TECH_BUILD)/setup.tcl
	mkdir -p build/checks
	set -o pipefail; $(PYTHON) scripts/power_breakdown/breakdown.py --db $(POWER_DB) --signoff $(POWER_SIGNOFF) \
	  --limits $(POWER_LIMITS) --work $(POWER_WORK) $(POWER_ARGS) 2>&1 | tee $(POWER_LOG)
	tail -n 1 $(POWER_LOG) | grep -q '^PASS power-breakdown'

# The split must fail on missing and damaged inputs
test-power-breakdown: $(TECH_BUILD)/setup.tcl
	mkdir -p build/checks
	set -o pipefail; POWER_DB=$(POWER_DB) POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_LIMITS=$(POWER_LIMITS) \
	  bash scripts/power_breakdown/test.sh 2>&1 | tee build/checks/test-power-breakdown.log
	tail -n 1 build/checks/test-power-breakdown.log | grep -q ' passed, 0 failed$$'
