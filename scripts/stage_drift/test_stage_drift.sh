#!/usr/bin/env bash
# Stage drift check on made-up runs
set -u
work=${DRIFT_TEST:-build/mipgen/stage_drift_test}
check="python3 scripts/stage_drift/stage_drift.py"
rm -rf "$work"
mkdir -p "$work"

# Write a run folder: sign-off figures in ns, then stage, setup and hold slack in ps
make_run() {
  local folder=$1 setup_slow=$2 setup_fast=$3 hold_slow=$4 hold_fast=$5
  shift 5
  mkdir -p "$folder/reports"
  cat > "$folder/report.json" <<JSON
{"figures": {"setup_slack_func_SS_ns": $setup_slow, "setup_slack_func_FF_ns": $setup_fast,
             "hold_slack_func_SS_ns": $hold_slow, "hold_slack_func_FF_ns": $hold_fast}}
JSON
  while [ $# -gt 0 ]; do
    printf 'stage %s\nwns_ps %s\ntns_ps 0.0\nhold_ps %s\n' "$1" "$2" "$3" > "$folder/reports/$1_summary.txt"
    shift 3
  done
}

# Sign-off sees -30 ps of setup and -2 ps of hold, so the setup drift is 14.1, 20 and 22 ps
make_run "$work/final" -0.030 0.100 0.010 -0.002 place -15.9 -20.8 cts -10 -5 grt -8 -3 route -20 -2 final -25 -1.5
make_run "$work/early" -0.050 0.080 0.004 -0.001 place -10 -20 cts -20 -4 grt -25 -2 route -40 -1 final -45 -1
printf 'stage,setup_margin_ps,hold_margin_ps\nplace,15,0\ncts,20,0\ngrt,25,0\n' > "$work/good.csv"
printf 'stage,setup_margin_ps,hold_margin_ps\nplace,10,0\ncts,20,0\ngrt,25,0\n' > "$work/small.csv"
printf 'stage,setup_margin_ps,hold_margin_ps\nplace,unset,unset\ncts,20,0\ngrt,25,0\n' > "$work/unset.csv"
printf 'stage,setup_margin_ps,hold_margin_ps\nplace,45,0\ncts,30,0\ngrt,30,0\n' > "$work/wide.csv"
cp -r "$work/final" "$work/no_cts"
rm "$work/no_cts/reports/cts_summary.txt"

passed=0
failed=0
# Run the check on one case and hold its outcome and report against what is expected
expect() {
  local name=$1 status=$2 pattern=$3 folder=$4 margins=$5
  local file=$work/${name// /_}
  shift 5
  echo "test: $name"
  $check --reports "$folder/reports" --signoff "$folder/report.json" --margins "$margins" \
    --report "$file.rpt" "$@" > "$file.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -q -- "$pattern" "$file.rpt"; then
    echo "test: PASS $name"
    passed=$((passed + 1))
  else
    echo "test: FAIL $name (exit $got, expected $status and '$pattern')"
    tail -5 "$file.rpt" 2>/dev/null
    failed=$((failed + 1))
  fi
}
expect "margins cover the drift" 0 "^stage_drift: PASS" "$work/final" "$work/good.csv"
expect "setup margin below the drift" 1 "^FAIL place setup margin 10 ps is below the drift of run final, 14.1 ps" "$work/final" "$work/small.csv"
expect "margin not set" 1 "^FAIL place setup margin is not set" "$work/final" "$work/unset.csv"
expect "earlier run drifts further" 1 "^FAIL place setup margin 15 ps is below the drift of run early, 40.0 ps" "$work/final" "$work/good.csv" "$work/early"
expect "earlier run covered" 0 "^stage_drift: PASS" "$work/final" "$work/wide.csv" "$work/early"
expect "stage summary missing" 1 "^FAIL cts: run final has no cts_summary.txt" "$work/no_cts" "$work/good.csv"
expect "sign-off report missing" 1 "^FAIL cannot run: run final: .*report.json is missing" "$work/final" "$work/good.csv" --signoff "$work/none/report.json"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
