#!/usr/bin/env python3
# Equivalence of the final netlist to the RTL through the synthesized netlist
#
# Stands in where sign-off's rtl check can't pair the final netlist's
# registers with the RTL's. It passes only when
#   - this run's sign-off report has the equiv check passed with every item
#     (final netlist against the synthesized netlist, register by register),
#   - this run's synthesized netlist has the same content as a reference
#     synthesized netlist, and
#   - the reference run's sign-off passed both rtl and equiv on its own final
#     netlist, each with every item.
# Then final = synthesized (this run) and synthesized = RTL (the reference
# run, by its equiv and rtl), so final = RTL under the conditions of both
# checks (scan_en = 0, scan_mode = 0; the rtl check's notes say which points
# rest on random cycles). --record writes the reference from a run.
import argparse
import hashlib
import json
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL rtl-chain: {message}")
    sys.exit(1)


def digest(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return hashlib.sha256(path.read_bytes()).hexdigest()


def check_items(report_path, names):
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
        checks = report["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{report_path} can't be read: {error}")
    results = {}
    for name in names:
        check = checks.get(name)
        if check is None:
            fail(f"{report_path} has no {name} check")
        items = check.get("items", [])
        if not items:
            fail(f"{report_path}: the {name} check has no items")
        failed = [item.get("name", "?") for item in items if item.get("status") != "pass"]
        results[name] = (check.get("status"), len(items), failed)
    return results


def main():
    parser = argparse.ArgumentParser(description="final netlist against the RTL through the synthesized netlist")
    parser.add_argument("--report", type=Path, required=True, help="this run's sign-off report.json")
    parser.add_argument("--synth", type=Path, required=True, help="this run's synthesized netlist")
    parser.add_argument("--reference", type=Path, required=True, help="the reference file")
    parser.add_argument("--record", metavar="RUN", help="write the reference from this run, named RUN")
    args = parser.parse_args()

    if args.record:
        results = check_items(args.report, ["rtl", "equiv"])
        for name, (status, count, failed) in results.items():
            if status != "pass" or failed:
                fail(f"run {args.record} can't be a reference: its {name} check is {status} ({', '.join(failed)})")
        args.reference.write_text(
            "# Reference for scripts/rtl_chain/rtl_chain.py, written by its --record mode\n"
            f"run {args.record}\n"
            f"synth_sha256 {digest(args.synth)}\n"
            + "".join(f"{name} {status} {count}\n" for name, (status, count, _) in results.items()))
        print(f"rtl-chain: reference of run {args.record} written to {args.reference}")
        return

    # The reference run
    if not args.reference.is_file():
        fail(f"{args.reference} is missing")
    fields = {}
    for line in args.reference.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split()
        if parts[0] in ("run", "synth_sha256") and len(parts) == 2:
            fields[parts[0]] = parts[1]
        elif parts[0] in ("rtl", "equiv") and len(parts) == 3:
            fields[parts[0]] = (parts[1], parts[2])
        else:
            fail(f"{args.reference}: line not understood: {line}")
    for key in ("run", "synth_sha256", "rtl", "equiv"):
        if key not in fields:
            fail(f"{args.reference} has no {key} line")
    for name in ("rtl", "equiv"):
        if fields[name][0] != "pass":
            fail(f"the reference run {fields['run']} did not pass {name}")

    # This run
    synth = digest(args.synth)
    if synth != fields["synth_sha256"]:
        fail(f"{args.synth} differs from the synthesized netlist of run {fields['run']}")
    status, count, failed = check_items(args.report, ["equiv"])["equiv"]
    if status != "pass" or failed:
        fail(f"this run's equiv check is {status}: {', '.join(failed)}")
    print(f"PASS rtl-chain: equiv passed {count} of {count} items on this run, and its synthesized netlist "
          f"equals run {fields['run']}'s, whose final netlist passed rtl and equiv")


if __name__ == "__main__":
    main()
