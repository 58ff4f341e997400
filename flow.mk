# Mipgen flow rules

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS ?= L SL
PYTHON ?= python3

FLOW_BUILD := build/mipgen
TECH_BUILD := build/tech
FLOW_LOGS := $(FLOW_BUILD)/logs
RTL_FILES := $(wildcard rtl/*.sv)
OPEN_SCRIPTS := flow/settings.tcl flow/open.tcl flow/checks.tcl
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: tech synth floorplan pdn place check-floorplan test-check-floorplan record flow-clean

# Technology set-up from the installed platform
tech: $(TECH_BUILD)/setup.tcl

$(TECH_BUILD)/setup.tcl: flow/make_tech.py $(wildcard flow/cells/*.txt)
	$(PYTHON) flow/make_tech.py --platform $(PLATFORM_DIR) --cells flow/cells --vt $(VT_FLAVOURS) --out $(TECH_BUILD)

# Stages, each saving its database
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/4_place.png

$(FLOW_BUILD)/1_synth.v: flow/synth.tcl flow/settings.tcl $(TECH_BUILD)/setup.tcl $(RTL_FILES)
	mkdir -p $(FLOW_LOGS)
	set -o pipefail; yosys -c flow/synth.tcl 2>&1 | tee $(FLOW_LOGS)/1_synth.log

$(FLOW_BUILD)/2_floorplan.odb: flow/floorplan.tcl flow/check_shift.tcl flow/scan_swap.tcl flow/regions.tcl flow/macros.tcl flow/pins.tcl $(OPEN_SCRIPTS) $(SDC_FILES) $(FLOW_BUILD)/1_synth.v
	mkdir -p $(FLOW_LOGS)
	set -o pipefail; openroad -no_init -exit flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_floorplan.log
	set -o pipefail; openroad -no_init -exit flow/check_shift.tcl 2>&1 | tee $(FLOW_LOGS)/2_check_shift.log || { rm -f $@; exit 1; }

$(FLOW_BUILD)/3_pdn.odb: flow/pdn.tcl $(OPEN_SCRIPTS) $(FLOW_BUILD)/2_floorplan.odb
	set -o pipefail; openroad -no_init -exit flow/pdn.tcl 2>&1 | tee $(FLOW_LOGS)/3_pdn.log

$(FLOW_BUILD)/4_place.odb: flow/place.tcl $(OPEN_SCRIPTS) $(SDC_FILES) $(FLOW_BUILD)/3_pdn.odb
	set -o pipefail; openroad -no_init -exit flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/4_place.log

$(FLOW_BUILD)/4_place.png: flow/image.tcl $(FLOW_BUILD)/4_place.odb
	set -o pipefail; QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl 2>&1 | tee $(FLOW_LOGS)/4_place_image.log

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/4_place.odb
	set -o pipefail; openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

# The check must fail on a damaged copy of the placed design
test-check-floorplan: $(FLOW_BUILD)/4_place.odb
	bash scripts/check_floorplan_test.sh

flow-clean:
	rm -rf $(FLOW_BUILD) $(TECH_BUILD)

# Append the placed design's figures to the run table (RUN=name)
record:
	$(PYTHON) flow/record_run.py $(RUN) --stage place
