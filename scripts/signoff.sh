#!/usr/bin/env bash
# Full sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/mipgen.toml
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
passed=0
failed=0
failures=()

# Run one check and count its outcome
# Without a layout no later check can run, so each then fails unrun, and
# sign-off is not recorded.
built=1
step() {
  local name=$1
  shift
  echo "signoff.sh: $name"
  if [ "$built" = 0 ]; then
    echo "signoff.sh: $name FAILED, not run because the layout was not built"
    failed=$((failed + 1))
    failures+=("$name")
    return
  fi
  if "$@"; then
    echo "signoff.sh: $name passed"
    passed=$((passed + 1))
  else
    echo "signoff.sh: $name FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step "layout to GDS and views" make gds final views
if [ "$failed" -gt 0 ]; then
  built=0
fi
step "sign-off in both modes with every check" signoff run $config "${record[@]}"
step "floorplan, Vt and scan targets on the final layout" env CHECK_DB=build/mipgen/final.odb make check-floorplan
step "scan shift simulation" make scan-shift
step "four-state reset simulation" make reset-xsim
step "clock tree slew at every pin" make clock-slew
step "RC correlation" make rc-correlation
step "stage margins" make stage-drift
step "hand-off views read back" make views-check
step "power split by unit and group" make power-breakdown

echo "signoff.sh: $passed passed, $failed failed"
for name in "${failures[@]}"; do
  echo "signoff.sh: failed: $name"
done
[ "$failed" -eq 0 ]
