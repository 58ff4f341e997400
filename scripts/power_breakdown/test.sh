#!/usr/bin/env bash
# Power breakdown on bad inputs
set -u
db=${POWER_DB:-build/mipgen/final.odb}
signoff=${POWER_SIGNOFF:-build/signoff/mipgen}
limits=${POWER_LIMITS:-signoff/mipgen.limits.toml}
work=${POWER_TEST:-build/checks/power-breakdown-test}
table=${POWER_TABLE:-build/checks/power-breakdown/instances.tsv}
roles=${POWER_ROLES:-build/checks/power-breakdown/roles.tsv}
mkdir -p "$work"
passed=0
failed=0
expect() {
  if eval "$2"; then
    echo "test: PASS $1"
    passed=$((passed + 1))
  else
    echo "test: FAIL $1"
    failed=$((failed + 1))
  fi
}
breakdown() {
  local name=$1
  shift
  python3 scripts/power_breakdown/breakdown.py --work "$work/$name" "$@" > "$work/$name.log" 2>&1
}

# Copy sign-off's folder as links, so that one file at a time can be taken away or changed
copy_signoff() {
  local folder=$work/$1/signoff
  rm -rf "$folder"
  mkdir -p "$folder/activity" "$folder/parasitics"
  ln -s "$(realpath "$signoff/activity/activity.tcl")" "$folder/activity/activity.tcl"
  ln -s "$(realpath "$signoff/parasitics/TT.spef")" "$folder/parasitics/TT.spef"
  cp "$signoff/report.json" "$folder/report.json"
  echo "$folder"
}

# A missing activity file
echo "test: splitting without the activity file"
folder=$(copy_signoff no-activity)
rm "$folder/activity/activity.tcl"
breakdown no-activity --db "$db" --signoff "$folder" --limits "$limits"
status=$?
expect "missing activity fails" '[ $status -ne 0 ] && grep -q "^FAIL power-breakdown: activity file .* is missing" "$work/no-activity.log"'

# A missing sign-off report
echo "test: splitting without sign-off's report"
folder=$(copy_signoff no-report)
rm "$folder/report.json"
breakdown no-report --db "$db" --signoff "$folder" --limits "$limits"
status=$?
expect "missing report fails" '[ $status -ne 0 ] && grep -q "^FAIL power-breakdown: sign-off report .* is missing" "$work/no-report.log"'

# A report without the total
echo "test: splitting against a report without power_mw"
folder=$(copy_signoff no-total)
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["figures"]["power_mw"]; json.dump(r, open(sys.argv[1], "w"))' "$folder/report.json"
breakdown no-total --db "$db" --signoff "$folder" --limits "$limits"
status=$?
expect "report without power_mw fails" '[ $status -ne 0 ] && grep -q "^FAIL power-breakdown: .* lacks the figures power_mw" "$work/no-total.log"'

# A layout that sign-off did not measure
echo "test: splitting a cut copy of the layout"
head -c 1000000 "$db" > "$work/cut.odb"
breakdown cut-layout --db "$work/cut.odb" --signoff "$signoff" --limits "$limits"
status=$?
expect "other layout fails" '[ $status -ne 0 ] && grep -q "^FAIL power-breakdown: .* is not the layout" "$work/cut-layout.log"'

# A limits file without the port driver
echo "test: splitting without the port driver"
grep -v '^driver = ' "$limits" > "$work/no-driver.toml"
breakdown no-driver --db "$db" --signoff "$signoff" --limits "$work/no-driver.toml"
status=$?
expect "missing port driver fails" '[ $status -ne 0 ] && grep -q "^FAIL power-breakdown: .* gives no driver" "$work/no-driver.log"'

# A total 5% above the split, on the tables of the last run
if [ -f "$table" ] && [ -f "$roles" ]; then
  echo "test: splitting against a total 5% higher"
  folder=$(copy_signoff high-total)
  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["power_mw"] *= 1.05; json.dump(r, open(sys.argv[1], "w"))' "$folder/report.json"
  breakdown high-total --db "$db" --signoff "$folder" --limits "$limits" --tables "$table" "$roles"
  status=$?
  expect "gap over the limit fails" '[ $status -ne 0 ] && grep -q "^FAIL power-breakdown: .* over the 1% limit" "$work/high-total.log"'
else
  echo "test: FAIL no tables at $table and $roles, so the gap case can't run"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
