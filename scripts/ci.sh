#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/mipgen.toml
passed=0
failed=0

# Run one check and count its outcome
step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@"; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED"
    failed=$((failed + 1))
  fi
}

# Start the function checks beside the flow
# They share no files with the flow, and running them side by side keeps CI
# near its 20-minute aim. Their log is shown when they end.
mkdir -p build/ci
function_log=build/ci/function.log
function_step="sign-off of lock, design, bench, mutants and coverage"
echo "ci: $function_step started, log in $function_log"
signoff run $config --only lock,design,bench,mutants,coverage --out build/signoff/ci-function \
  > $function_log 2>&1 &
function_pid=$!

step "flow through placement" make place
step "early sign-off on the placed design" \
  signoff run $config --early build/mipgen/4_place.odb --out build/signoff/ci-early
step "floorplan and scan targets" make check-floorplan
step "floorplan check on a damaged design" make test-check-floorplan
step "equivalence chain check on bad inputs" make test-rtl-chain
step "stage drift check on made-up runs" make test-stage-drift

# Collect the function checks
function_status=0
wait $function_pid || function_status=$?
cat $function_log
step "$function_step" test $function_status -eq 0
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
