#!/usr/bin/env bash
# Stage drift check on made-up runs
set -u
work=${DRIFT_TEST:-build/mipgen/stage_drift_test}
check="python3 scripts/stage_drift/stage_drift.py"
rm -rf "$work"
mkdir -p "$work"

# Write a run folder from drift slopes in ps per endpoint: setup, then hold, at place, cts and grt
# Endpoint i of 100 has a sign-off setup slack of 10 + i ps at SS and a hold
# slack of 1 + 0.1 i ps at FF, so the nearest-rank 99th percentile of a slope
# k is 98 k. The last setup endpoint drifts 50 ps at cts, beyond that.
make_run() {
  python3 - "$@" <<'PYTHON'
import json, sys
from pathlib import Path
folder = Path(sys.argv[1])
slopes = [float(value) for value in sys.argv[2:8]]
stages = ["place", "cts", "grt"]
(folder / "reports").mkdir(parents=True, exist_ok=True)
(folder / "build").mkdir(parents=True, exist_ok=True)
signoff = {"SS": [], "FF": []}
tables = {stage: ["side\tcorner\trole\tslack_ps\tendpoint"] for stage in stages}
worst = {stage: {"max": 1e9, "min": 1e9} for stage in stages}
for i in range(100):
    setup_end = f"u_core.setup_reg[{i}]/D"
    hold_end = f"u_core.hold_reg[{i}]/D"
    setup = {"SS": 10 + i, "FF": 100 + i}
    hold = {"SS": 30 + i, "FF": 1 + 0.1 * i}
    for corner in ("SS", "FF"):
        signoff[corner].append(f"slack\tmax\tsetup\t0\t{setup[corner] / 1e3:.6f}\t{setup_end}\tu_core.start_reg/QN")
        signoff[corner].append(f"slack\tmin\thold\t0\t{hold[corner] / 1e3:.6f}\t{hold_end}\tu_core.start_reg/QN")
    for number, stage in enumerate(stages):
        setup_drift = 50.0 if stage == "cts" and i == 99 else slopes[number] * i
        hold_drift = slopes[3 + number] * i
        for corner, flow in (("SS", "slow"), ("FF", "fast")):
            tables[stage].append(f"max\t{flow}\tsetup\t{setup[corner] + setup_drift:.3f}\t{setup_end}")
            tables[stage].append(f"min\t{flow}\thold\t{hold[corner] + hold_drift:.3f}\t{hold_end}")
        worst[stage]["max"] = min(worst[stage]["max"], setup["SS"] + setup_drift)
        worst[stage]["min"] = min(worst[stage]["min"], hold["FF"] + hold_drift)
# A second check at the same endpoint, in another clock's group, which the worse one overrides
signoff["SS"].append("slack\tmax\tsetup\t0\t0.900000\tu_core.setup_reg[0]/D\tu_fabric.start_reg/QN")
figures = {}
for corner, lines in signoff.items():
    path = folder / "timing" / "func" / corner / "sta.tsv"
    path.parent.mkdir(parents=True, exist_ok=True)
    for side, key in (("max", "setup"), ("min", "hold")):
        low = min(float(line.split("\t")[4]) for line in lines if line.split("\t")[1] == side)
        lines.append(f"worst\t{side}\t{low:.6f}")
        figures[f"{key}_slack_func_{corner}_ns"] = low
    path.write_text("sdc\tcreate_clock\t-name\tclk\n" + "\n".join(lines) + "\n")
(folder / "report.json").write_text(json.dumps({"figures": figures}))
for stage in stages:
    (folder / "endpoints").mkdir(exist_ok=True)
    (folder / "endpoints" / f"{stage}.tsv").write_text("\n".join(tables[stage]) + "\n")
    (folder / "reports" / f"{stage}_summary.txt").write_text(
        f"stage {stage}\nwns_ps {worst[stage]['max']:.1f}\ntns_ps 0.0\nhold_ps {worst[stage]['min']:.1f}\n")
    (folder / "build" / f"{['4_place', '5_cts', '6_grt'][stages.index(stage)]}.odb").write_text("")
# The last 20 hold registers are tap links, and one macro stands beside them
(folder / "reports" / "hold_classes.tsv").write_text(
    "instance\tclass\n" + "".join(f"u_core.hold_reg[{i}]\ttap_link\n" for i in range(80, 100)) + "u_core.u_macro\tmacro\n")
PYTHON
}

# Write a margins file: percentile, then setup and hold at place, cts and grt
make_margins() {
  local file=$1 rank=$2
  printf 'stage,percentile,setup_margin_ps,hold_margin_ps,tap_link_hold_extra_ps,macro_hold_extra_ps\nplace,%s,%s,%s,0,0\ncts,%s,%s,%s,0,0\ngrt,%s,%s,%s,0,0\n' \
    "$rank" "$3" "$6" "$rank" "$4" "$7" "$rank" "$5" "$8" > "$file"
}

# The final run's 99th percentiles are 19.6, 9.8 and 4.9 ps of setup and 29.4, 9.8 and 7.8 ps of hold
echo "test: writing the made-up runs"
make_run "$work/final" 0.2 0.1 0.05 0.3 0.1 0.08
make_run "$work/early_run" 0.4 0.1 0.05 0.3 0.1 0.08
make_margins "$work/good.csv" 99 20 10 5 30 10 8
make_margins "$work/small.csv" 99 10 10 5 30 10 8
make_margins "$work/small_hold.csv" 99 20 10 5 30 10 7
make_margins "$work/unset.csv" 99 unset 10 5 30 10 8
make_margins "$work/wide.csv" 99 40 10 5 30 10 8
make_margins "$work/worst.csv" 100 20 10 5 30 10 8
printf 'stage,setup_margin_ps,hold_margin_ps\nplace,20,30\ncts,10,10\ngrt,5,8\n' > "$work/no_rank.csv"
# Tap links keep 2 ps more at global route, which brings its judged p99 hold drift to 6.2 ps
sed 's/^grt,\(.*\),0,0$/grt,\1,2,0/' "$work/small_hold.csv" > "$work/tap_link.csv"
printf 'stage,percentile,setup_margin_ps,hold_margin_ps\nplace,99,20,30\ncts,99,10,10\ngrt,99,5,8\n' > "$work/no_extra.csv"
# Margins that the made-up runs' stages repaired to: none, and a tree hold margin of 10 ps
make_margins "$work/built.csv" 99 0 0 0 0 0 0
make_margins "$work/built_cts.csv" 99 0 0 0 0 10 0

# Damaged copies of the final run
cp -r "$work/final" "$work/no_cts"
rm "$work/no_cts/endpoints/cts.tsv"
cp -r "$work/final" "$work/no_corner"
rm "$work/no_corner/timing/func/FF/sta.tsv"
cp -r "$work/final" "$work/garbled"
echo "max	slow	setup	fast	u_core.setup_reg[3]/D" >> "$work/garbled/endpoints/grt.tsv"
cp -r "$work/final" "$work/untimed"
grep -v 'setup_reg\[7\]' "$work/final/endpoints/place.tsv" > "$work/untimed/endpoints/place.tsv"
# A clock gate copy that the tree stage made: its pin has no placement endpoint,
# and the original gate's pin stands in; without the original it is untimed
cp -r "$work/final" "$work/copied"
find "$work/copied" -type f ! -path "*/endpoints/place.tsv" -exec sed -i 's/setup_reg\[7\]\//setup_reg[7]_column3\//' {} +
cp -r "$work/copied" "$work/copied_orphan"
grep -v 'setup_reg\[7\]' "$work/copied/endpoints/place.tsv" > "$work/copied_orphan/endpoints/place.tsv"
cp -r "$work/final" "$work/stale"
sed -i 's/^hold_ps .*/hold_ps 3.5/' "$work/stale/reports/grt_summary.txt"
cp -r "$work/final" "$work/unstated"
sed -i '/^worst\tmin/d' "$work/unstated/timing/func/SS/sta.tsv"

# Stand-ins for openroad: one writes the stage's table, one fails
mkdir -p "$work/bin"
cat > "$work/bin/openroad_good" <<SHELL
#!/bin/sh
cp "$PWD/$work/final/endpoints/\$DRIFT_STAGE.tsv" "\$DRIFT_ENDPOINTS"
SHELL
printf '#!/bin/sh\necho "session crashed"\nexit 3\n' > "$work/bin/openroad_bad"
chmod +x "$work/bin/openroad_good" "$work/bin/openroad_bad"

# Keep the earlier run
echo "test: keeping the earlier run"
$check --name early_run --reports "$work/early_run/reports" --signoff "$work/early_run/report.json" \
  --endpoints "$work/early_run/endpoints" --margins "$work/wide.csv" --built-with "$work/built.csv" --report "$work/early_run.rpt" \
  --keep "$work/kept/early_run" > "$work/early_run.log" 2>&1
cp -r "$work/kept/early_run" "$work/kept/unmarked_run"
rm "$work/kept/unmarked_run/stage_margins.csv"
cp -r "$work/kept/early_run" "$work/kept/unclassed_run"
rm "$work/kept/unclassed_run/hold_classes.tsv"
cp -r "$work/final" "$work/garbled_classes"
echo "u_core.hold_reg[3]	fast_link" >> "$work/garbled_classes/reports/hold_classes.tsv"

passed=0
failed=0
# Run the check on one case and hold its outcome and report against what is expected
expect() {
  local name=$1 status=$2 pattern=$3 folder=$4 margins=$5
  local file=$work/${name// /_}
  shift 5
  echo "test: $name"
  $check --reports "$folder/reports" --signoff "$folder/report.json" --endpoints "$folder/endpoints" \
    --margins "$margins" --built-with "$work/built.csv" --report "$file.rpt" "$@" > "$file.log" 2>&1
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
expect "percentiles read" 0 "^  place  setup     100     0     9.8    17.8    18.8    19.6    19.8     p99      20  PASS" "$work/final" "$work/good.csv"
expect "a drift beyond the percentile is listed" 0 "^ *50.0  u_core.setup_reg\[99\]/D" "$work/final" "$work/good.csv"
expect "setup margin below the drift" 1 "^FAIL place setup margin 10 ps is below the p99 drift of run final, 19.6 ps" "$work/final" "$work/small.csv"
expect "hold margin below the drift" 1 "^FAIL grt hold margin 7 ps is below the p99 drift of run final, 7.8 ps" "$work/final" "$work/small_hold.csv"
expect "worst endpoint judged" 1 "^FAIL cts setup margin 10 ps is below the max drift of run final, 50.0 ps" "$work/final" "$work/worst.csv"
expect "fewer endpoints judged" 0 "^stage_drift: PASS" "$work/final" "$work/small.csv" --setup-count 50
expect "margin not set" 1 "^FAIL place setup margin is not set" "$work/final" "$work/unset.csv"
expect "percentile not set" 1 "^FAIL cannot run: .*place has no percentile" "$work/final" "$work/no_rank.csv"
expect "earlier run drifts further" 1 "^FAIL place setup margin 20 ps is below the p99 drift of run early_run, 39.2 ps" "$work/final" "$work/good.csv" "$work/kept/early_run"
expect "earlier run covered" 0 "^stage_drift: PASS" "$work/final" "$work/wide.csv" "$work/kept/early_run"
expect "earlier run not kept" 1 "^FAIL cannot run: run missing_run: .*stage_endpoints.tsv is missing" "$work/final" "$work/wide.csv" "$work/kept/missing_run"
expect "hold left short by the repair not counted" 0 "^  cts    hold       55    45     7.2" "$work/final" "$work/good.csv" --built-with "$work/built_cts.csv"
expect "earlier run without its repair margins" 1 "^FAIL cannot run: .*unmarked_run/stage_margins.csv is missing" "$work/final" "$work/wide.csv" "$work/kept/unmarked_run"
expect "tap link judged less its extra" 0 "^  grt    hold      100     0     3.9     5.8     5.9     6.2     6.3     p99       7  PASS" "$work/final" "$work/tap_link.csv"
expect "extra margin column missing" 1 "^FAIL cannot run: .*place has no tap_link_hold_extra_ps" "$work/final" "$work/no_extra.csv"
expect "earlier run without its classes" 1 "^FAIL cannot run: .*unclassed_run/hold_classes.tsv is missing" "$work/final" "$work/wide.csv" "$work/kept/unclassed_run"
expect "unparsed class line" 1 "^FAIL cannot run: .*hold_classes.tsv:23: cannot parse" "$work/garbled_classes" "$work/good.csv"
expect "stage table missing" 1 "^FAIL cannot run: .*cts.tsv is missing" "$work/no_cts" "$work/good.csv"
expect "sign-off corner missing" 1 "^FAIL cannot run: .*FF/sta.tsv is missing" "$work/no_corner" "$work/good.csv"
expect "sign-off worst not stated" 1 "^FAIL cannot run: .*SS/sta.tsv states no worst min slack" "$work/unstated" "$work/good.csv"
expect "sign-off report missing" 1 "^FAIL cannot run: .*report.json is missing" "$work/final" "$work/good.csv" --signoff "$work/none/report.json" --timing "$work/final/timing/func"
expect "unparsed stage line" 1 "^FAIL cannot run: .*grt.tsv:[0-9]*: cannot parse" "$work/garbled" "$work/good.csv"
expect "endpoint not timed at a stage" 1 "^FAIL place setup: 1 of the judged endpoints are not timed at the stage, first u_core.setup_reg\[7\]/D" "$work/untimed" "$work/good.csv"
expect "gate copy timed as its original" 0 "^  place setup: u_core.setup_reg\[7\]_column3/D as u_core.setup_reg\[7\]/D" "$work/copied" "$work/good.csv"
expect "gate copy without its original" 1 "^FAIL place setup: 1 of the judged endpoints are not timed at the stage, first u_core.setup_reg\[7\]_column3/D" "$work/copied_orphan" "$work/good.csv"
expect "session unlike the stage" 1 "^FAIL grt hold: the session's worst slack 1.0 ps is not the stage's 3.5 ps" "$work/stale" "$work/good.csv"
rm -rf "$work/measured"
expect "sessions write the tables" 0 "^stage_drift: PASS" "$work/final" "$work/good.csv" --measure --endpoints "$work/measured" \
  --build "$work/final/build" --openroad "$PWD/$work/bin/openroad_good"
expect "session fails" 1 "^FAIL cannot run: the place session ended with exit 3" "$work/final" "$work/good.csv" --measure \
  --endpoints "$work/failed" --build "$work/final/build" --openroad "$PWD/$work/bin/openroad_bad"
expect "openroad missing" 1 "^FAIL cannot run: .*is not found" "$work/final" "$work/good.csv" --measure \
  --endpoints "$work/failed" --build "$work/final/build" --openroad "$PWD/$work/bin/none"
expect "stage database missing" 1 "^FAIL cannot run: .*6_grt.odb is missing" "$work/final" "$work/good.csv" --measure \
  --endpoints "$work/failed" --build "$work/no_such_build" --openroad "$PWD/$work/bin/openroad_good"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
