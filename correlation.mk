# RC correlation and stage margins, on the final layout and its sign-off

PYTHON ?= python3
RC_SIGNOFF ?= build/signoff/mipgen
RC_WORK ?= build/mipgen/rc_correlation
RC_THREADS ?= 4
# Layer RC under judgement, as the global-route stage set it from its own route
RC_LAYER_RC ?= build/mipgen/6_grt_layer_rc.tcl
# Corrected layer RC of the last run, never written over the committed file
RC_CORRECTED ?= $(RC_WORK)/layer_rc.tcl
CORRELATION_LOGS ?= build/mipgen/logs
# Earlier runs for the drift tables, each a folder kept with 'make stage-drift DRIFT_KEEP=folder'
DRIFT_RUNS ?= runs/signoff-09 runs/retimed-10 runs/signoff-11 runs/signoff-12
DRIFT_KEEP ?=
DRIFT_SESSIONS ?= 3

.PHONY: rc-correlation stage-drift test-rc-correlation test-stage-drift

# Flow wire RC and global-route slack against sign-off's extraction
rc-correlation:
	mkdir -p $(CORRELATION_LOGS)
	set -o pipefail; $(PYTHON) scripts/rc_correlation/rc_correlation.py --signoff $(RC_SIGNOFF) --work $(RC_WORK) \
	  --layer-rc $(RC_LAYER_RC) --threads $(RC_THREADS) --write-layer-rc $(RC_CORRECTED) 2>&1 | tee $(CORRELATION_LOGS)/rc_correlation.log

# Each stage's margin against the slack drift of single endpoints to sign-off
stage-drift:
	mkdir -p $(CORRELATION_LOGS)
	set -o pipefail; $(PYTHON) scripts/stage_drift/stage_drift.py --measure --sessions $(DRIFT_SESSIONS) --signoff $(RC_SIGNOFF)/report.json \
	  $(if $(DRIFT_KEEP),--keep $(DRIFT_KEEP)) $(DRIFT_RUNS) 2>&1 | tee $(CORRELATION_LOGS)/stage_drift.log

# The checks must fail on bad inputs
test-rc-correlation:
	$(PYTHON) scripts/rc_correlation/test_rc_correlation.py --signoff $(RC_SIGNOFF) --tables $(RC_WORK)

test-stage-drift:
	bash scripts/stage_drift/test_stage_drift.sh
