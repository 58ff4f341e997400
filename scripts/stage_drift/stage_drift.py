#!/usr/bin/env python3
# Stage slack drift against sign-off

import argparse
import csv
import json
import math
import shutil
import sys
from pathlib import Path

STAGES = ["place", "cts", "grt", "route", "final"]
SIDES = {"setup": "wns_ps", "hold": "hold_ps"}


class CannotRun(Exception):
    pass


def say(text):
    print(f"stage_drift: {text}", flush=True)


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.strip().partition(" ")
        if key:
            figures[key] = value.strip()
    return figures


def slack(value):
    """A summary's slack in ps, or None where the stage timed no path."""
    if value in (None, "", "none", "-"):
        return None
    return float(value)


class Run:
    """The stage summaries and the sign-off figures of one run."""

    def __init__(self, name, reports, report_json, mode, corners):
        self.name = name
        self.reports = reports
        self.report_json = report_json
        self.stages = {}
        for stage in STAGES:
            path = reports / f"{stage}_summary.txt"
            if path.is_file():
                self.stages[stage] = read_summary(path)
        if not self.stages:
            raise CannotRun(f"run {name}: no stage summary in {reports}")
        if not report_json.is_file():
            raise CannotRun(f"run {name}: {report_json} is missing")
        figures = json.loads(report_json.read_text()).get("figures", {})
        self.signoff = {}
        for side in SIDES:
            keys = [f"{side}_slack_{mode}_{corner}_ns" for corner in corners]
            missing = [key for key in keys if key not in figures]
            if missing:
                raise CannotRun(f"run {name}: {report_json} has no {', '.join(missing)}")
            self.signoff[side] = {corner: 1e3 * float(figures[key]) for corner, key in zip(corners, keys)}

    def signoff_worst(self, side):
        return min(self.signoff[side].values())

    def stage_slack(self, stage, side):
        return slack(self.stages.get(stage, {}).get(SIDES[side]))

    def drift(self, stage, side):
        """Stage slack less sign-off slack: what the stage promised and sign-off did not see."""
        value = self.stage_slack(stage, side)
        return None if value is None else value - self.signoff_worst(side)


def run_folder(folder, mode, corners):
    """An earlier run: its stage summaries (in reports/ or the folder) and sign-off's report.json."""
    folder = Path(folder)
    reports = folder / "reports" if (folder / "reports").is_dir() else folder
    report_json = next((path for path in (folder / "report.json", folder / "signoff" / "report.json") if path.is_file()),
                       folder / "report.json")
    return Run(folder.name, reports, report_json, mode, corners)


def read_margins(path):
    """{stage: {side: ps or None}}; a margin that is not a number is not set."""
    margins = {}
    with path.open(newline="") as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            stage = row["stage"].strip()
            if stage not in STAGES:
                raise CannotRun(f"{path}: unknown stage {stage}")
            margins[stage] = {}
            for side in SIDES:
                text = (row.get(f"{side}_margin_ps") or "").strip()
                try:
                    margins[stage][side] = float(text)
                except ValueError:
                    margins[stage][side] = None
    if not margins:
        raise CannotRun(f"{path} lists no stage")
    return margins


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def keep(run, folder):
    """Copy the run's summaries and sign-off figures, so that a later run can list it."""
    (folder / "reports").mkdir(parents=True, exist_ok=True)
    for stage in run.stages:
        shutil.copy(run.reports / f"{stage}_summary.txt", folder / "reports" / f"{stage}_summary.txt")
    shutil.copy(run.report_json, folder / "report.json")
    say(f"run kept in {folder}")


def main():
    parser = argparse.ArgumentParser(description="judge each stage's setup and hold margin against its slack drift to sign-off")
    parser.add_argument("runs", nargs="*", help="earlier run folders, each with reports/STAGE_summary.txt and report.json")
    parser.add_argument("--reports", default="build/mipgen/reports", type=Path, help="this run's stage summaries")
    parser.add_argument("--signoff", default="build/signoff/mipgen/report.json", type=Path, help="this run's sign-off report")
    parser.add_argument("--name", default="final", help="this run's name in the tables")
    parser.add_argument("--margins", default=Path(__file__).resolve().parent / "margins.csv", type=Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="SS,FF", help="sign-off's slow and fast corners, the flow's two")
    parser.add_argument("--report", default="build/mipgen/reports/stage_drift.rpt", type=Path)
    parser.add_argument("--keep", type=Path, help="copy this run's figures into this folder")
    args = parser.parse_args()

    corners = args.corners.split(",")
    lines = []
    faults = []
    try:
        say(f"reading this run from {args.reports} and {args.signoff}")
        current = Run(args.name, args.reports, args.signoff, args.mode, corners)
        earlier = []
        for folder in args.runs:
            say(f"reading run {folder}")
            earlier.append(run_folder(folder, args.mode, corners))
        margins = read_margins(args.margins)
        runs = earlier + [current]

        # Sign-off's figures
        lines.append(f"Sign-off slack in mode {args.mode}, ps")
        lines.append(f"  {'run':<16}" + "".join(f"{side + ' ' + corner:>14}" for side in SIDES for corner in corners))
        for run in runs:
            lines.append(f"  {run.name:<16}" + "".join(f"{run.signoff[side][corner]:>14.1f}" for side in SIDES for corner in corners))
        lines.append("")

        # This run's drift against its margins
        lines.append(f"Drift of run {current.name} (stage slack less sign-off's worst over {' and '.join(corners)}), ps")
        lines.append(f"  {'stage':<8}{'setup':>9}{'drift':>9}{'margin':>9}  {'verdict':<10}{'hold':>9}{'drift':>9}{'margin':>9}  verdict")
        for stage in STAGES:
            cells = []
            for side in SIDES:
                drift = current.drift(stage, side)
                margin = margins.get(stage, {}).get(side)
                if stage not in margins:
                    verdict = "shown"
                elif stage not in current.stages:
                    verdict = "FAIL"
                    faults.append(f"{stage}: run {current.name} has no {stage}_summary.txt")
                elif margin is None:
                    verdict = "FAIL"
                    faults.append(f"{stage} {side} margin is not set in {args.margins}")
                elif drift is None:
                    verdict = "no path"
                elif drift > margin:
                    verdict = "FAIL"
                    faults.append(f"{stage} {side} margin {margin:g} ps is below the drift of run {current.name}, {drift:.1f} ps")
                else:
                    verdict = "PASS"
                cells.append(f"{text(current.stage_slack(stage, side)):>9}{text(drift):>9}{text(margin, 0):>9}  {verdict:<10}")
            lines.append(f"  {stage:<8}" + "".join(cells).rstrip())
        lines.append("")

        # Drift across runs, and the margin that covers all of it
        for side in SIDES:
            lines.append(f"{side.capitalize()} drift by run, ps")
            lines.append(f"  {'stage':<8}" + "".join(f"{run.name[-12:]:>13}" for run in runs) + f"{'largest':>10}{'margin':>9}")
            for stage in STAGES:
                drifts = [run.drift(stage, side) for run in runs]
                seen = [value for value in drifts if value is not None]
                largest = max(seen) if seen else None
                margin = margins.get(stage, {}).get(side)
                lines.append(f"  {stage:<8}" + "".join(f"{text(value):>13}" for value in drifts)
                             + f"{text(largest):>10}{text(margin, 0):>9}")
                if stage in margins and margin is not None:
                    for run, value in zip(earlier, drifts):
                        if value is not None and value > margin:
                            faults.append(f"{stage} {side} margin {margin:g} ps is below the drift of run {run.name}, {value:.1f} ps")
                if stage in margins and margin is None and largest is not None:
                    lines.append(f"    {stage} {side}: a margin of at least {math.ceil(max(largest, 0.0)):d} ps covers every run listed")
            lines.append("")

        if args.keep:
            keep(current, args.keep)
    except CannotRun as error:
        faults.append(f"cannot run: {error}")
    except (OSError, ValueError, KeyError) as error:
        faults.append(f"cannot run: {type(error).__name__}: {error}")

    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("stage_drift: PASS" if not faults else f"stage_drift: FAIL ({len(faults)} finding{'' if len(faults) == 1 else 's'})")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"report written to {args.report}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
