#!/usr/bin/env python3
# RC correlation check on bad inputs

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from rc_correlation import plain, read_tsv, signoff_slacks, spef_totals  # noqa: E402

TABLES = ["layer_caps.tsv", "net_caps.tsv", "estimated.tsv", "extracted.tsv"]


def say(text):
    print(f"test: {text}", flush=True)


def scale_layer(source, target, layer, factor):
    """Copy a set_layer_rc file with one layer's capacitance scaled."""
    lines = []
    for line in source.read_text().splitlines():
        if re.match(rf"^set_layer_rc -layer {layer}\b", line):
            line = re.sub(r"(-capacitance\s+)(\S+)", lambda match: f"{match[1]}{float(match[2]) * factor:.5E}", line)
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")


def rewrite_slacks(path, shift):
    """Shift the slack of the endpoints that shift() names, in place."""
    rows = path.read_text().splitlines()
    head, body = rows[0], rows[1:]
    changed = []
    for row in body:
        fields = row.split("\t")
        fields[2] = f"{float(fields[2]) + shift(fields[0].replace(chr(92), '')):.3f}"
        changed.append("\t".join(fields))
    path.write_text("\n".join([head] + changed) + "\n")


def write_signoff_nets(path, spef, kinds):
    """A split table equal to sign-off's net totals."""
    rows = ["net\tkind\tcap_ff\tres_ohm"]
    for name, cap in spef_totals(spef).items():
        rows.append(f"{name}\t{kinds.get(name, 'signal')}\t{cap:.6g}\t0")
    path.write_text("\n".join(rows) + "\n")


def write_signoff_slacks(path, slacks_file):
    """An own-session table equal to sign-off's setup slack."""
    slacks, roles = signoff_slacks(slacks_file)
    rows = ["endpoint\trole\tslack_ps\tstartpoint"]
    for name, slack in slacks.items():
        rows.append(f"{name}\t{roles[name]}\t{slack:.3f}\t-")
    path.write_text("\n".join(rows) + "\n")


def worst_endpoints(slacks_file, count):
    slacks = {}
    for line in slacks_file.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max":
            slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
    return sorted(slacks, key=slacks.get)[:count]


def main():
    parser = argparse.ArgumentParser(description="show that the RC correlation check fails on bad inputs")
    parser.add_argument("--signoff", default="build/signoff/mipgen", type=Path)
    parser.add_argument("--tables", default="build/mipgen/rc_correlation", type=Path, help="the work folder of a run of the check")
    parser.add_argument("--work", default="build/mipgen/rc_correlation_test", type=Path)
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    # Run the check once for its tables if no run has left them; its verdict doesn't matter here
    if any(not (args.tables / name).is_file() for name in TABLES):
        say(f"running the check for its tables in {args.tables}")
        subprocess.run([sys.executable, str(HERE / "rc_correlation.py"), "--signoff", str(args.signoff), "--corner", args.corner,
                        "--work", str(args.tables), "--report", str(args.tables / "rc_correlation.rpt")])
    missing = [name for name in TABLES if not (args.tables / name).is_file()]
    if missing:
        say(f"{', '.join(missing)} missing from {args.tables}, so the cases can't run")
        print("0 passed, 1 failed")
        return 1
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)
    outcome = {"passed": 0, "failed": 0}

    # Give each case its own copy of the run's tables, with the split and the own session equal to sign-off
    # A run's own split or session may miss sign-off on a few nets or endpoints, which
    # the check reports on that run. The cases judge the check's figures alone, so
    # they must pass or fail in the same way on any run's tables.
    say(f"writing sign-off's net totals and slacks in place of the run's split and own session")
    spef = args.signoff / "parasitics" / f"{args.corner}.spef"
    slacks_file = args.signoff / "timing" / "func" / args.corner / "sta.tsv"
    kinds = {plain(row["net"]): row["kind"] for row in read_tsv(args.tables / "net_caps.tsv")}
    write_signoff_nets(args.work / "signoff_nets.tsv", spef, kinds)
    write_signoff_slacks(args.work / "signoff_slacks.tsv", slacks_file)

    def tables(case):
        folder = args.work / case
        folder.mkdir()
        for name in TABLES:
            shutil.copy(args.tables / name, folder / name)
        shutil.copy(args.work / "signoff_nets.tsv", folder / "net_caps.tsv")
        shutil.copy(args.work / "signoff_slacks.tsv", folder / "extracted.tsv")
        return folder

    def check(case, options):
        folder = args.work / case
        command = [sys.executable, str(HERE / "rc_correlation.py"), "--signoff", str(args.signoff), "--corner", args.corner,
                   "--reuse", "--work", str(folder), "--report", str(folder / "rc_correlation.rpt")] + options
        result = subprocess.run(command, capture_output=True, text=True)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        report = folder / "rc_correlation.rpt"
        return result.returncode, report.read_text() if report.is_file() else ""

    def expect(case, status, pattern, options):
        say(case)
        got, report = check(case, options)
        if got == status and re.search(pattern, report, re.M):
            say(f"PASS {case}")
            outcome["passed"] += 1
        else:
            say(f"FAIL {case}: exit {got}, expected {status} and /{pattern}/")
            print("\n".join(report.splitlines()[-6:]))
            outcome["failed"] += 1

    # Layer RC: the extraction's own figures agree, one layer 10% off does not
    tables("layer_rc")
    check("layer_rc", ["--only", "layers", "--write-layer-rc", str(args.work / "extracted_rc.tcl")])
    extracted_rc = args.work / "extracted_rc.tcl"
    if not extracted_rc.is_file():
        say(f"the check wrote no layer RC; see {args.work / 'layer_rc' / 'check.log'}")
        print("0 passed, 1 failed")
        return 1
    scale_layer(extracted_rc, args.work / "m3_plus_4.tcl", "M3", 1.04)
    scale_layer(extracted_rc, args.work / "m3_plus_10.tcl", "M3", 1.10)
    scale_layer(extracted_rc, args.work / "m5_minus_10.tcl", "M5", 0.90)
    tables("layers_exact")
    expect("layers_exact", 0, r"^rc_correlation: PASS", ["--only", "layers", "--layer-rc", str(extracted_rc)])
    tables("m3_plus_4")
    expect("m3_plus_4", 0, r"^rc_correlation: PASS", ["--only", "layers", "--layer-rc", str(args.work / "m3_plus_4.tcl")])
    tables("m3_plus_10")
    expect("m3_plus_10", 1, r"^FAIL M3 estimate is \+10\.0% from extraction",
           ["--only", "layers", "--layer-rc", str(args.work / "m3_plus_10.tcl")])
    tables("m5_minus_10")
    expect("m5_minus_10", 1, r"^FAIL M5 estimate is -10\.0% from extraction",
           ["--only", "layers", "--layer-rc", str(args.work / "m5_minus_10.tcl")])

    # A split extraction that has lost 2% of every net no longer stands for sign-off's
    folder = tables("split_low")
    rows = (folder / "net_caps.tsv").read_text().splitlines()
    scaled = [rows[0]] + ["\t".join(fields[:2] + [f"{float(fields[2]) * 0.98:.6g}"] + fields[3:])
                          for fields in (row.split("\t") for row in rows[1:])]
    (folder / "net_caps.tsv").write_text("\n".join(scaled) + "\n")
    expect("split_low", 1, r"^FAIL the split extraction does not reproduce sign-off's net totals",
           ["--only", "layers", "--layer-rc", str(extracted_rc)])

    # One net over both net limits fails, although the total holds
    folder = tables("split_one_net")
    rows = (folder / "net_caps.tsv").read_text().splitlines()
    largest = max(range(1, len(rows)), key=lambda index: float(rows[index].split("\t")[2]))
    fields = rows[largest].split("\t")
    cap = float(fields[2])
    fields[2] = f"{cap + max(0.06, 0.06 * cap):.6g}"
    rows[largest] = "\t".join(fields)
    (folder / "net_caps.tsv").write_text("\n".join(rows) + "\n")
    expect("split_one_net", 1, r"^FAIL the split extraction does not reproduce sign-off's net totals \([+-]0\.0\d\d%, 1 nets off",
           ["--only", "layers", "--layer-rc", str(extracted_rc)])

    # Slack: an estimate equal to the extracted timing passes, 6% of endpoints 30 ps off fail
    worst = worst_endpoints(args.signoff / "timing" / "func" / args.corner / "sta.tsv", 500)
    share = len(worst)
    folder = tables("slack_exact")
    shutil.copy(folder / "extracted.tsv", folder / "estimated.tsv")
    expect("slack_exact", 0, r"^rc_correlation: PASS", ["--only", "slack"])
    for case, fraction in (("slack_4_percent", 0.04), ("slack_6_percent", 0.06)):
        moved = set(worst[:round(share * fraction)])
        folder = tables(case)
        shutil.copy(folder / "extracted.tsv", folder / "estimated.tsv")
        rewrite_slacks(folder / "estimated.tsv", lambda name, moved=moved: 30.0 if name in moved else 0.0)
    expect("slack_4_percent", 0, r"^rc_correlation: PASS", ["--only", "slack"])
    expect("slack_6_percent", 1, r"^FAIL only 94\.0% of the \d+ worst endpoints are within 25 ps", ["--only", "slack"])

    # A timing session that drifts from sign-off's can't judge the estimate
    folder = tables("session_off")
    shutil.copy(folder / "extracted.tsv", folder / "estimated.tsv")
    rewrite_slacks(folder / "extracted.tsv", lambda name: 2.0)
    expect("session_off", 1, r"^FAIL the own session does not reproduce sign-off's slack", ["--only", "slack"])

    # Corrected values aimed at a committed file are refused, and the file is left alone
    committed = HERE / "layer_rc.tcl"
    before = committed.read_bytes()
    tables("write_committed")
    expect("write_committed", 1, r"^FAIL cannot run: .* is outside build/",
           ["--only", "layers", "--write-layer-rc", str(committed)])
    if committed.read_bytes() != before:
        say(f"FAIL write_committed: {committed} was changed")
        committed.write_bytes(before)
        outcome["failed"] += 1

    # Without sign-off's files the check can't run, which fails
    tables("no_signoff")
    (args.work / "empty").mkdir()
    expect("no_signoff", 1, r"^FAIL cannot run: sign-off's layout .* is missing", ["--signoff", str(args.work / "empty")])

    print(f"{outcome['passed']} passed, {outcome['failed']} failed")
    return 0 if outcome["failed"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
