# Scan and reset checks of the laid-out netlist

NETLIST ?= build/mipgen/final.v
CHAINS ?= build/mipgen/reports/scan_chains.rpt
CHECKS_BUILD := build/checks
PYTHON ?= python3

.PHONY: scan-shift reset-xsim clock-slew rtl-chain test-scan-shift test-reset-xsim test-clock-slew test-rtl-chain

# Trace every chain and shift a pattern through all of them
scan-shift:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; timeout 1800 $(PYTHON) scripts/scan_shift/run.py --netlist $(NETLIST) --chains $(CHAINS) --work $(CHECKS_BUILD)/scan-shift 2>&1 | tee $(CHECKS_BUILD)/scan-shift.log
	tail -n 1 $(CHECKS_BUILD)/scan-shift.log | grep -q '^PASS scan-shift'

# Release both resets from an unknown state and look at the outputs
reset-xsim:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; timeout 900 $(PYTHON) scripts/reset_xsim/run.py --netlist $(NETLIST) --work $(CHECKS_BUILD)/reset-xsim 2>&1 | tee $(CHECKS_BUILD)/reset-xsim.log
	tail -n 1 $(CHECKS_BUILD)/reset-xsim.log | grep -q '^PASS reset-xsim'

# Each check must fail on damaged copies of the netlist and pass on the netlist itself
test-scan-shift:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; timeout 3600 $(PYTHON) scripts/scan_shift/test.py --netlist $(NETLIST) --chains $(CHAINS) --work $(CHECKS_BUILD)/test-scan-shift 2>&1 | tee $(CHECKS_BUILD)/test-scan-shift.log
	tail -n 1 $(CHECKS_BUILD)/test-scan-shift.log | grep -q ' passed, 0 failed$$'

test-reset-xsim:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; timeout 1800 $(PYTHON) scripts/reset_xsim/test.py --netlist $(NETLIST) --work $(CHECKS_BUILD)/test-reset-xsim 2>&1 | tee $(CHECKS_BUILD)/test-reset-xsim.log
	tail -n 1 $(CHECKS_BUILD)/test-reset-xsim.log | grep -q ' passed, 0 failed$$'

# Slew at every clock tree pin, in each mode and corner, on sign-off's extraction
clock-slew:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; bash scripts/clock_slew/run.sh 2>&1 | tee $(CHECKS_BUILD)/clock-slew.log

test-clock-slew:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; bash scripts/clock_slew/test.sh 2>&1 | tee $(CHECKS_BUILD)/test-clock-slew.log
	tail -n 1 $(CHECKS_BUILD)/test-clock-slew.log | grep -q ' passed, 0 failed$$'

# Final netlist against the RTL through the synthesized netlist, where sign-off's rtl check can't pair registers
RTL_CHAIN_REPORT ?= build/signoff/mipgen/report.json
rtl-chain:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(PYTHON) scripts/rtl_chain/rtl_chain.py --report $(RTL_CHAIN_REPORT) --synth build/mipgen/1_synth.v \
	  --reference scripts/rtl_chain/reference.txt 2>&1 | tee $(CHECKS_BUILD)/rtl-chain.log

test-rtl-chain:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; bash scripts/rtl_chain/test.sh 2>&1 | tee $(CHECKS_BUILD)/test-rtl-chain.log
