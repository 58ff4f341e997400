#!/bin/bash
# Test of rtl_chain.py: it must fail on each bad input and pass on a good one.
# The inputs are small files made here, not a run's build.
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

report() {  # report FILE EQUIV_STATUS RTL_STATUS
  python3 - "$1" "$2" "$3" <<'PY'
import json, sys
path, equiv, rtl = sys.argv[1:]
items = lambda status, names: [{"name": n, "status": status if n == "registers" else "pass"} for n in names]
report = {"checks": {
  "equiv": {"status": equiv, "items": items(equiv, ["ports", "outputs", "registers", "clocks", "resets", "macros"])},
  "rtl": {"status": rtl, "items": items(rtl, ["ports", "outputs", "registers", "clocks", "resets", "macros", "random"])}}}
json.dump(report, open(path, "w"))
PY
}

expect() {  # expect NAME pass|fail ARGS...
  local name=$1 want=$2
  shift 2
  python3 "$here/rtl_chain.py" "$@" > "$work/$name.log" 2>&1
  local rc=$?
  if { [ "$want" = pass ] && [ $rc -eq 0 ] && grep -q '^PASS rtl-chain' "$work/$name.log"; } ||
     { [ "$want" = fail ] && [ $rc -ne 0 ] && grep -q '^FAIL rtl-chain' "$work/$name.log"; }; then
    echo "test: PASS $name"
    passed=$((passed + 1))
  else
    echo "test: FAIL $name (wanted $want, exit $rc)"
    sed 's/^/  /' "$work/$name.log"
    failed=$((failed + 1))
  fi
}

echo "module top; endmodule" > "$work/synth.v"
echo "module top; wire w; endmodule" > "$work/other.v"
report "$work/ref_good.json" pass pass
report "$work/ref_rtl_fail.json" pass fail
report "$work/run_good.json" pass fail
report "$work/run_equiv_fail.json" fail fail
echo '{"checks": {}}' > "$work/run_no_equiv.json"
echo 'not json' > "$work/run_broken.json"

python3 "$here/rtl_chain.py" --report "$work/ref_good.json" --synth "$work/synth.v" --reference "$work/ref.txt" --record good > "$work/record_good.log" 2>&1
# the record mode prints no PASS line, so count it by its message instead
if grep -q "reference of run good written" "$work/record_good.log"; then passed=$((passed + 1)); echo "test: PASS record_good"; else failed=$((failed + 1)); echo "test: FAIL record_good"; fi
expect record_bad_reference fail --report "$work/ref_rtl_fail.json" --synth "$work/synth.v" --reference "$work/ref_bad.txt" --record bad
expect good pass --report "$work/run_good.json" --synth "$work/synth.v" --reference "$work/ref.txt"
expect other_synth fail --report "$work/run_good.json" --synth "$work/other.v" --reference "$work/ref.txt"
expect equiv_failed fail --report "$work/run_equiv_fail.json" --synth "$work/synth.v" --reference "$work/ref.txt"
expect no_equiv fail --report "$work/run_no_equiv.json" --synth "$work/synth.v" --reference "$work/ref.txt"
expect broken_report fail --report "$work/run_broken.json" --synth "$work/synth.v" --reference "$work/ref.txt"
expect missing_report fail --report "$work/none.json" --synth "$work/synth.v" --reference "$work/ref.txt"
expect missing_synth fail --report "$work/run_good.json" --synth "$work/none.v" --reference "$work/ref.txt"
expect missing_reference fail --report "$work/run_good.json" --synth "$work/synth.v" --reference "$work/none.txt"
sed 's/^rtl pass/rtl fail/' "$work/ref.txt" > "$work/ref_rtl.txt"
expect reference_rtl_failed fail --report "$work/run_good.json" --synth "$work/synth.v" --reference "$work/ref_rtl.txt"
grep -v '^equiv' "$work/ref.txt" > "$work/ref_short.txt"
expect reference_without_equiv fail --report "$work/run_good.json" --synth "$work/synth.v" --reference "$work/ref_short.txt"
{ cat "$work/ref.txt"; echo "stray line here"; } > "$work/ref_stray.txt"
expect reference_stray_line fail --report "$work/run_good.json" --synth "$work/synth.v" --reference "$work/ref_stray.txt"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
