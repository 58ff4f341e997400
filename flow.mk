# Flow rules

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
VT_FLAVOURS ?= L SL
PYTHON ?= python3

# The block: design/NAME holds its settings and floorplan scripts
BLOCK_DIR ?= $(wildcard design/*)
ifneq ($(words $(BLOCK_DIR)),1)
$(error set BLOCK_DIR, since design/ holds $(words $(BLOCK_DIR)) blocks)
endif
BLOCK := $(notdir $(BLOCK_DIR))
BLOCK_SCRIPTS := $(wildcard $(BLOCK_DIR)/*.tcl)
export BLOCK_DIR

FLOW_BUILD := build/$(BLOCK)
TECH_BUILD := build/tech
FLOW_LOGS := $(FLOW_BUILD)/logs
RTL_FILES := $(wildcard rtl/*.sv)
OPEN_SCRIPTS := flow/settings.tcl flow/open.tcl flow/checks.tcl $(BLOCK_SCRIPTS) scripts/rc_correlation/layer_rc.tcl scripts/stage_drift/margins.csv
SDC_FILES := $(wildcard constraints/*.sdc)

# Content stamps
# A stage is redone when the content of an input changes, not its date, so a
# fresh checkout over a kept build folder redoes only what changed.
STAMP_DIR := build/stamps
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(1)))

$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(call stamp,$(TECH_BUILD)/setup.tcl): $(TECH_BUILD)/setup.tcl

.PHONY: FORCE
FORCE:

.PHONY: tech synth floorplan pdn place cts grt route eco final gds views check-floorplan test-check-floorplan record flow-clean

# Technology set-up from the installed platform
tech: $(TECH_BUILD)/setup.tcl

$(TECH_BUILD)/setup.tcl: $(call stamp,flow/make_tech.py $(wildcard flow/cells/*.txt))
	$(PYTHON) flow/make_tech.py --platform $(PLATFORM_DIR) --cells flow/cells --vt $(VT_FLAVOURS) --out $(TECH_BUILD)

# Stages, each saving its database
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/4_place.png
cts: $(FLOW_BUILD)/5_cts.odb
grt: $(FLOW_BUILD)/6_grt.odb
route: $(FLOW_BUILD)/7_route.odb
eco: $(FLOW_BUILD)/7_eco.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.png
gds: $(FLOW_BUILD)/final.gds
views: $(addprefix $(FLOW_BUILD)/views/$(BLOCK)_,slow.lib typical.lib fast.lib func.sdc shift.sdc) $(addprefix $(FLOW_BUILD)/views/$(BLOCK).,lef v spef gds)

$(FLOW_BUILD)/1_synth.v: $(call stamp,flow/synth.tcl flow/settings.tcl $(BLOCK_DIR)/block.tcl $(TECH_BUILD)/setup.tcl $(RTL_FILES))
	mkdir -p $(FLOW_LOGS)
	set -o pipefail; yosys -c flow/synth.tcl 2>&1 | tee $(FLOW_LOGS)/1_synth.log

$(FLOW_BUILD)/2_floorplan.odb: $(call stamp,flow/floorplan.tcl flow/check_shift.tcl flow/scan_swap.tcl $(OPEN_SCRIPTS) $(SDC_FILES)) $(FLOW_BUILD)/1_synth.v
	mkdir -p $(FLOW_LOGS)
	set -o pipefail; openroad -no_init -exit flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_floorplan.log
	set -o pipefail; openroad -no_init -exit flow/check_shift.tcl 2>&1 | tee $(FLOW_LOGS)/2_check_shift.log || { rm -f $@; exit 1; }

$(FLOW_BUILD)/3_pdn.odb: $(call stamp,flow/pdn.tcl $(OPEN_SCRIPTS)) $(FLOW_BUILD)/2_floorplan.odb
	set -o pipefail; openroad -no_init -exit flow/pdn.tcl 2>&1 | tee $(FLOW_LOGS)/3_pdn.log

$(FLOW_BUILD)/4_place.odb: $(call stamp,flow/place.tcl flow/scan_stitch.tcl $(OPEN_SCRIPTS) $(SDC_FILES)) $(FLOW_BUILD)/3_pdn.odb
	set -o pipefail; openroad -no_init -exit flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/4_place.log

$(FLOW_BUILD)/5_1_tree.odb: $(call stamp,flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/macro_clocks.tcl flow/scan_reorder.tcl $(OPEN_SCRIPTS) $(SDC_FILES)) $(FLOW_BUILD)/4_place.odb
	set -o pipefail; openroad -no_init -exit flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_tree.log

$(FLOW_BUILD)/5_cts.odb: $(call stamp,flow/cts_repair.tcl $(OPEN_SCRIPTS) $(SDC_FILES)) $(FLOW_BUILD)/5_1_tree.odb
	set -o pipefail; openroad -no_init -exit flow/cts_repair.tcl 2>&1 | tee $(FLOW_LOGS)/5_cts.log

$(FLOW_BUILD)/6_grt.odb: $(call stamp,flow/grt.tcl scripts/rc_correlation/grt_layer_rc.tcl scripts/rc_correlation/share_rc.tcl $(OPEN_SCRIPTS) $(SDC_FILES)) $(FLOW_BUILD)/5_cts.odb
	set -o pipefail; openroad -no_init -exit flow/grt.tcl 2>&1 | tee $(FLOW_LOGS)/6_grt.log

$(FLOW_BUILD)/7_route.odb: $(call stamp,flow/route.tcl $(OPEN_SCRIPTS) $(SDC_FILES)) $(FLOW_BUILD)/6_grt.odb
	set -o pipefail; openroad -no_init -exit flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/7_route.log

$(FLOW_BUILD)/7_eco.odb: $(call stamp,flow/eco.tcl flow/eco_swap.tcl $(OPEN_SCRIPTS) $(SDC_FILES)) $(FLOW_BUILD)/7_route.odb
	rm -f $@ $(FLOW_BUILD)/7_eco_swaps.txt
	set -o pipefail; openroad -no_init -exit flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/7_eco.log
	if [ -f $(FLOW_BUILD)/7_eco_swaps.txt ]; then set -o pipefail; openroad -no_init -exit flow/eco_swap.tcl 2>&1 | tee $(FLOW_LOGS)/7_eco_swap.log; fi
	test -f $@

$(FLOW_BUILD)/final.odb: $(call stamp,flow/finish.tcl $(OPEN_SCRIPTS) $(SDC_FILES)) $(FLOW_BUILD)/7_eco.odb
	set -o pipefail; openroad -no_init -exit flow/finish.tcl 2>&1 | tee $(FLOW_LOGS)/8_finish.log

# Stream the layout with the cells' own GDS; the SRAM macros have none and stay abstract
$(TECH_BUILD)/klayout.lyt: $(call stamp,$(TECH_BUILD)/setup.tcl)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(abspath $(TECH_BUILD))/lef/asap7_tech_*.lef $(abspath $(TECH_BUILD))/lef/asap7sc7p5t_*.lef $(abspath $(TECH_BUILD))/lef/fakeram*.lef --reference-dir $(abspath $(FLOW_BUILD))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(TECH_BUILD)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(abspath $(FLOW_BUILD)/final.def) \
	  -rd in_files="$(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,$(addsuffix _220121a.gds,$(VT_FLAVOURS)))" -rd seal_file= \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(TECH_BUILD)/klayout.lyt) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/9_gds.log

# Hand-off timing models, a session for each corner
# write_timing_model gives neither supply pins nor port limits, so views_liberty.py
# adds them from the port table of views_ports.tcl and writes the model that
# integration reads.
VIEWS_WORK := $(FLOW_BUILD)/views_work
VIEWS_LIMITS_FILE := signoff/$(BLOCK).limits.toml

$(FLOW_BUILD)/views/$(BLOCK)_%.lib: $(call stamp,flow/views.tcl flow/views_ports.tcl flow/views_liberty.py $(VIEWS_LIMITS_FILE) $(OPEN_SCRIPTS) $(SDC_FILES)) $(FLOW_BUILD)/final.odb
	mkdir -p $(dir $@)
	rm -f $(VIEWS_WORK)/$(BLOCK)_$*.lib $(VIEWS_WORK)/$(BLOCK)_$*_ports.txt
	set -o pipefail; VIEW_CORNER=$* openroad -no_init -exit flow/views.tcl 2>&1 | tee $(FLOW_LOGS)/views_$*.log
	set -o pipefail; VIEW_CORNER=$* openroad -no_init -exit flow/views_ports.tcl 2>&1 | tee $(FLOW_LOGS)/views_ports_$*.log
	set -o pipefail; $(PYTHON) flow/views_liberty.py --model $(VIEWS_WORK)/$(BLOCK)_$*.lib --ports $(VIEWS_WORK)/$(BLOCK)_$*_ports.txt \
	  --limits $(VIEWS_LIMITS_FILE) --out $@ 2>&1 | tee -a $(FLOW_LOGS)/views_$*.log

# Hand-off abstract
$(FLOW_BUILD)/views/$(BLOCK).lef: $(call stamp,flow/views_lef.tcl flow/settings.tcl $(BLOCK_DIR)/block.tcl) $(FLOW_BUILD)/final.odb
	set -o pipefail; openroad -no_init -exit flow/views_lef.tcl 2>&1 | tee $(FLOW_LOGS)/views_lef.log

# Hand-off netlist and parasitics, as the final stage wrote them with its database
# Sign-off extracts the layout once, with one rule file, and times SS, TT and
# FF on that extraction, so one SPEF serves every corner.
$(FLOW_BUILD)/views/$(BLOCK).v: $(FLOW_BUILD)/final.odb
	mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/final.v $@

$(FLOW_BUILD)/views/$(BLOCK).spef: $(FLOW_BUILD)/final.odb
	mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/final.spef $@

# Hand-off layout, the final GDS with the cells' layouts merged
$(FLOW_BUILD)/views/$(BLOCK).gds: $(FLOW_BUILD)/final.gds
	mkdir -p $(dir $@)
	cp $< $@

# Hand-off constraints, a session for each mode
$(FLOW_BUILD)/views/$(BLOCK)_%.sdc: $(call stamp,flow/views_sdc.tcl $(OPEN_SCRIPTS) $(SDC_FILES)) $(FLOW_BUILD)/final.odb
	set -o pipefail; VIEW_MODE=$* openroad -no_init -exit flow/views_sdc.tcl 2>&1 | tee $(FLOW_LOGS)/views_$*.log

# Layout pictures
$(FLOW_BUILD)/%.png: $(call stamp,flow/image.tcl) $(FLOW_BUILD)/%.odb
	set -o pipefail; IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl 2>&1 | tee $(FLOW_LOGS)/$*_image.log

# Floorplan and scan targets on the placed design, or on CHECK_DB
# These read a database that an earlier make built, and rebuild nothing.
check-floorplan:
	set -o pipefail; openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

# The check must fail on a damaged copy of the placed design
test-check-floorplan:
	bash scripts/check_floorplan_test.sh

flow-clean:
	rm -rf $(FLOW_BUILD) $(TECH_BUILD)

# Append the placed design's figures to the run table (RUN=name)
record:
	$(PYTHON) flow/record_run.py $(RUN) --stage place
