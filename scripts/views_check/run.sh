#!/usr/bin/env bash
# Hand-off view read-back, one session for each corner
set -uo pipefail
views=${VIEWS_DIR:-build/mipgen/views}
work=${VIEWS_WORK:-build/checks/views-check}
export VIEWS_DIR=$views VIEWS_WORK=$work
mkdir -p "$work"
echo "views-check: views from $views"

# Check each corner in turn
failed=0
for corner in slow typical fast; do
  log=$work/$corner.log
  echo "views-check: $corner corner, log in $log"
  VIEWS_CORNER=$corner timeout 900 openroad -no_init -exit -threads 1 scripts/views_check/views_check.tcl > "$log" 2>&1
  status=$?
  grep -E '^views-check: (read |supplies |limits|budget |miss: |note: )' "$log"
  sed -n "/^views-check: $corner summary/,\$p" "$log" | grep -E '^views-check: '
  verdict=$(tail -n 1 "$log")
  if [ "$status" -eq 0 ] && [ "$verdict" = "PASS views-check $corner" ]; then
    echo "$verdict"
  else
    echo "views-check: $corner ended with status $status and '$verdict'"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "PASS views-check $views"
else
  echo "FAIL views-check $views: $failed of 3 corners failed"
  exit 1
fi
