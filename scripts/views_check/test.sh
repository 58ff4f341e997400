#!/usr/bin/env bash
# Read-back check on damaged copies of the views
set -u
views=${VIEWS_DIR:-build/mipgen/views}
work=${VIEWS_WORK:-build/checks/test-views-check}
corner=slow
mkdir -p "$work"
echo "test: views from $views, $corner corner"
for file in mipgen.lef mipgen_$corner.lib mipgen_func.sdc mipgen_shift.sdc mipgen.v; do
  if [ ! -f "$views/$file" ]; then
    echo "test: $views/$file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Hold the outline at the abstract's own size, so that the intact copy passes
outline=$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;$/\1 \2/p' "$views/mipgen.lef")
echo "test: outline held at the abstract's $outline um"

# Link the intact views into a folder of their own
copy() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  for file in mipgen.lef mipgen_$corner.lib mipgen_func.sdc mipgen_shift.sdc mipgen.v; do
    ln -s "$(readlink -f "$views/$file")" "$work/$1/$file"
  done
}

passed=0
failed=0
run_case() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  env VIEWS_CORNER=$corner VIEWS_DIR=$work/$name VIEWS_WORK=$work/$name/run VIEWS_OUTLINE="$outline" "$@" \
    timeout 900 openroad -no_init -exit -threads 1 scripts/views_check/views_check.tcl > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$log")
  if [ "$expected" = PASS ]; then
    if [ $status -eq 0 ] && [ "$verdict" = "PASS views-check $corner" ]; then
      echo "test: PASS $name passes"
      passed=$((passed + 1))
    else
      echo "test: FAIL $name should pass, ended with status $status and '$verdict'"
      grep -E '^views-check: miss' "$log"
      failed=$((failed + 1))
    fi
  else
    local found
    found=$(grep -F -- "$expected" "$log" | head -n 1)
    if [ $status -ne 0 ] && [ "$verdict" = "FAIL views-check $corner" ] && [ -n "$found" ]; then
      echo "test: PASS $name fails with '$found'"
      passed=$((passed + 1))
    else
      echo "test: FAIL $name ended with status $status and '$verdict', expected '$expected'"
      failed=$((failed + 1))
    fi
  fi
}

# Intact copy
copy intact
run_case intact PASS

# Abstract one row taller than the outline
copy taller
rm "$work/taller/mipgen.lef"
python3 scripts/views_check/damage.py grow "$views/mipgen.lef" "$work/taller/mipgen.lef"
run_case taller "miss: abstract is"

# AXI pin moved to the south edge
copy axi_south
rm "$work/axi_south/mipgen.lef"
python3 scripts/views_check/damage.py move-pin "$views/mipgen.lef" "$work/axi_south/mipgen.lef" --pin 'm_axi_rdata[0]' --edge south
run_case axi_south "miss: m_axi_rdata[0] lies on south, not on north"

# AHB-Lite pin moved to the east edge
copy ahb_east
rm "$work/ahb_east/mipgen.lef"
python3 scripts/views_check/damage.py move-pin "$views/mipgen.lef" "$work/ahb_east/mipgen.lef" --pin ahb_hsel --edge east
run_case ahb_east "miss: ahb_hsel lies on east, not on west"

# Input arcs removed from the Liberty
copy input_arcs
rm "$work/input_arcs/mipgen_$corner.lib"
python3 scripts/views_check/damage.py drop-arcs "$views/mipgen_$corner.lib" "$work/input_arcs/mipgen_$corner.lib" --pin m_axi_wready
run_case input_arcs "miss: m_axi_wready has no timing arc in the Liberty model"

# Output arcs removed from the Liberty
copy output_arcs
rm "$work/output_arcs/mipgen_$corner.lib"
python3 scripts/views_check/damage.py drop-arcs "$views/mipgen_$corner.lib" "$work/output_arcs/mipgen_$corner.lib" --pin irq
run_case output_arcs "miss: irq has no timing arc in the Liberty model"

# Supplies listed as signal pins, as write_timing_model gives them
copy signal_supplies
rm "$work/signal_supplies/mipgen_$corner.lib"
python3 scripts/views_check/damage.py signal-supplies "$views/mipgen_$corner.lib" "$work/signal_supplies/mipgen_$corner.lib"
run_case signal_supplies "miss: VDD is a supply pin of the abstract but has no pg_pin in the Liberty model"

# Input slew limit removed from the Liberty
copy input_limit
rm "$work/input_limit/mipgen_$corner.lib"
python3 scripts/views_check/damage.py drop-limit "$views/mipgen_$corner.lib" "$work/input_limit/mipgen_$corner.lib" --pin m_axi_wready
run_case input_limit "miss: the Liberty model has no max_transition on m_axi_wready"

# Output load limit removed from the Liberty
copy output_limit
rm "$work/output_limit/mipgen_$corner.lib"
python3 scripts/views_check/damage.py drop-limit "$views/mipgen_$corner.lib" "$work/output_limit/mipgen_$corner.lib" --pin irq
run_case output_limit "miss: the Liberty model has no max_capacitance on irq"

# Input slew limit below the slew of the top's port driver
copy tight_limit
rm "$work/tight_limit/mipgen_$corner.lib"
python3 scripts/views_check/damage.py set-limit "$views/mipgen_$corner.lib" "$work/tight_limit/mipgen_$corner.lib" --pin m_axi_wready --value 1
run_case tight_limit "miss: the top breaks the model's port limits: 1 slew and 0 capacitance violations"

# Port missing from the netlist view
copy netlist_port
rm "$work/netlist_port/mipgen.v"
python3 scripts/views_check/damage.py drop-port "$views/mipgen.v" "$work/netlist_port/mipgen.v" --pin ahb_hsel
run_case netlist_port "miss: ahb_hsel is a pin of the abstract but not a port of the netlist view"

# Shift mode's view SDC missing
copy no_sdc
rm "$work/no_sdc/mipgen_shift.sdc"
run_case no_sdc "mipgen_shift.sdc is missing"

# Function mode's view SDC that still sources a tool's helper
copy sourced_sdc
rm "$work/sourced_sdc/mipgen_func.sdc"
{ echo "source /opt/signoff/sdc.tcl"; cat "$views/mipgen_func.sdc"; } > "$work/sourced_sdc/mipgen_func.sdc"
run_case sourced_sdc "miss: mipgen_func.sdc sources a file: source /opt/signoff/sdc.tcl"

# Limits file with a line that the reader does not know
copy bad_limits
python3 scripts/views_check/damage.py bad-line signoff/mipgen.limits.toml "$work/bad_limits/limits.toml"
run_case bad_limits "unparsed value" VIEWS_LIMITS="$work/bad_limits/limits.toml"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
