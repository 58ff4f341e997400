#!/usr/bin/env python3
# Run record

import argparse
import csv
import datetime
import subprocess
from pathlib import Path

COLUMNS = ["run", "date", "commit", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "cell_area_um2", "cells", "hold_buffers"]


def main():
    parser = argparse.ArgumentParser(description="append a stage summary to runs/runs.csv")
    parser.add_argument("run")
    parser.add_argument("--stage", default="place")
    blocks = sorted(Path("design").glob("*/block.tcl"))
    default_reports = Path("build") / blocks[0].parent.name / "reports" if len(blocks) == 1 else None
    parser.add_argument("--reports", default=default_reports, type=Path, required=default_reports is None)
    parser.add_argument("--table", default="runs/runs.csv", type=Path)
    args = parser.parse_args()

    # Read the stage's figures
    summary = {}
    for line in (args.reports / f"{args.stage}_summary.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    row = {
        "run": args.run,
        "date": datetime.date.today().isoformat(),
        "commit": commit,
        "stage": args.stage,
        "overflow": summary.get("overflow", "-"),
        "drc": summary.get("drc", "-"),
    }
    for key in ["wns_ps", "tns_ps", "hold_ps", "cell_area_um2", "cells", "hold_buffers"]:
        row[key] = summary.get(key, "-")

    # Rewrite a table with fewer columns, leaving the new ones empty in its old rows
    new = not args.table.exists()
    if not new:
        with args.table.open(newline="") as stream:
            reader = csv.DictReader(stream)
            old_columns = reader.fieldnames
            old_rows = list(reader)
        if old_columns != COLUMNS:
            if set(old_columns) - set(COLUMNS):
                raise SystemExit(f"record_run: {args.table} has columns {old_columns} that this script does not write")
            with args.table.open("w", newline="") as stream:
                writer = csv.DictWriter(stream, fieldnames=COLUMNS, restval="-", lineterminator="\n")
                writer.writeheader()
                writer.writerows(old_rows)

    # Append, writing the header for a new table
    with args.table.open("a", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\n")
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(f"record_run: {args.run} appended to {args.table}")


if __name__ == "__main__":
    main()
