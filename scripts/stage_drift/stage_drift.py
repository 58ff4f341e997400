#!/usr/bin/env python3
# Stage slack drift against sign-off, endpoint by endpoint

import argparse
import concurrent.futures
import csv
import re
import json
import math
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
STAGES = ["place", "cts", "grt"]
DATABASES = {"place": "4_place.odb", "cts": "5_cts.odb", "grt": "6_grt.odb"}
SIDES = {"setup": "max", "hold": "min"}
SUMMARY_KEYS = {"setup": "wns_ps", "hold": "hold_ps"}
PERCENTILES = [50, 90, 95, 99, 100]
# The re-timed session reads the constraints on the repaired netlist, where
# the stage read them before its repair, so port budgets can move by a
# fraction of a ps. On runs signoff-04 to -06 the worst slacks agreed with
# the stage summaries within 0.7 ps.
SUMMARY_TOLERANCE_PS = 1.0
COPY_PATTERN = re.compile(r"^(.*)_column\d+(/[^/]+)$")
KEPT_TABLE = "stage_endpoints.tsv"
KEPT_MARGINS = "stage_margins.csv"
KEPT_CLASSES = "hold_classes.tsv"
# Classes of instance that the repairs give extra hold margin, with their column in the margin tables
EXTRA_CLASSES = {"tap_link": "tap_link_hold_extra_ps", "macro": "macro_hold_extra_ps"}
# Stages whose own repair works to a hold margin. An endpoint that such a
# repair left below the margin of its run shows no drift, or a negative one,
# so hold drift there counts only endpoints at or above that margin.
HOLD_REPAIR_STAGES = {"cts", "grt"}


class CannotRun(Exception):
    pass


def say(text):
    print(f"stage_drift: {text}", flush=True)


def percentile(values, rank):
    """Nearest rank: the smallest value with at least rank percent of the values at or below it."""
    ordered = sorted(values)
    return ordered[max(1, math.ceil(rank / 100.0 * len(ordered))) - 1]


def label(rank):
    return "max" if rank == 100 else f"p{rank:g}"


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def keep_worst(table, side, endpoint, slack):
    sides = table.setdefault(side, {})
    if endpoint not in sides or slack < sides[endpoint]:
        sides[endpoint] = slack


def read_stage_table(path):
    """{side: {endpoint: ps}}, the worst over the flow's corners and over every check at the endpoint."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    table = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n")
        if header != "side\tcorner\trole\tslack_ps\tendpoint":
            raise CannotRun(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                side, corner, role, slack, endpoint = fields
                slack = float(slack)
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
            if side not in SIDES.values() or not endpoint:
                raise CannotRun(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            keep_worst(table, side, endpoint, slack)
    for side in SIDES.values():
        if not table.get(side):
            raise CannotRun(f"{path} holds no {side} endpoint")
    return table


def read_signoff_tables(timing, corners):
    """{side: {endpoint: ps}} over sign-off's corners, and {side: {corner: worst ps}}."""
    table = {}
    worst = {}
    for corner in corners:
        path = timing / corner / "sta.tsv"
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
        corner_table = {}
        stated = {}
        with path.open() as stream:
            for number, line in enumerate(stream, 1):
                if line.startswith("slack\t"):
                    fields = line.rstrip("\n").split("\t")
                    try:
                        side, slack, endpoint = fields[1], 1e3 * float(fields[4]), fields[5]
                    except (IndexError, ValueError):
                        raise CannotRun(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
                    if side not in SIDES.values() or not endpoint:
                        raise CannotRun(f"{path}:{number}: cannot parse '{line.rstrip()}'")
                    keep_worst(corner_table, side, endpoint, slack)
                elif line.startswith("worst\t"):
                    fields = line.rstrip("\n").split("\t")
                    try:
                        stated[fields[1]] = 1e3 * float(fields[2])
                    except (IndexError, ValueError):
                        raise CannotRun(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
        for side in SIDES.values():
            if not corner_table.get(side):
                raise CannotRun(f"{path} holds no {side} endpoint slack")
            if side not in stated:
                raise CannotRun(f"{path} states no worst {side} slack")
            lowest = min(corner_table[side].values())
            if abs(lowest - stated[side]) > 0.01:
                raise CannotRun(f"{path}: the endpoints' worst {side} slack {lowest:.3f} ps is not the stated {stated[side]:.3f} ps")
            worst.setdefault(side, {})[corner] = lowest
            for endpoint, slack in corner_table[side].items():
                keep_worst(table, side, endpoint, slack)
    return table, worst


def read_summary(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.strip().partition(" ")
        if key:
            figures[key] = value.strip()
    return figures


def measure(stage, args, endpoints):
    """Time one stage database in its own session and return the table's path."""
    table = endpoints / f"{stage}.tsv"
    log = endpoints / f"{stage}.log"
    table.unlink(missing_ok=True)
    database = (args.build / DATABASES[stage]).resolve()
    if not database.is_file():
        raise CannotRun(f"{database} is missing")
    environment = dict(os.environ, DRIFT_STAGE=stage, DRIFT_DB=str(database),
                       DRIFT_ENDPOINTS=str(table.resolve()), DRIFT_THREADS=str(args.threads))
    command = [args.openroad, "-threads", str(args.threads), "-no_init", "-exit", str(HERE / "endpoint_slack.tcl")]
    say(f"timing {stage} on {database}, log {log}")
    try:
        with log.open("w") as stream:
            result = subprocess.run(command, cwd=args.checkout, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        raise CannotRun(f"{args.openroad} is not found") from None
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the {stage} session ran over {args.timeout} s, see {log}") from None
    if result.returncode != 0:
        raise CannotRun(f"the {stage} session ended with exit {result.returncode}, see {log}")
    if not table.is_file():
        raise CannotRun(f"the {stage} session wrote no {table}, see {log}")
    say(f"{stage} timed")
    return table


class Run:
    """The selected sign-off endpoints of one run, with their slack at each stage."""

    def __init__(self, name):
        self.name = name
        self.repaired = {}
        self.classes = {}
        self.in_force = {}
        self.rows = {side: [] for side in SIDES}
        self.missing = {}
        self.copied = {}

    @classmethod
    def measured(cls, name, signoff, stages, counts):
        run = cls(name)
        for side, key in SIDES.items():
            ordered = sorted(signoff[key].items(), key=lambda item: (item[1], item[0]))
            for endpoint, slack in ordered[:counts[side]]:
                at_stages = {stage: stages[stage][key].get(endpoint) for stage in STAGES}
                for stage, value in at_stages.items():
                    if value is not None:
                        continue
                    # The tree stage copies each clock gate into the columns of the
                    # clock trunk (flow/clock_trunk.tcl, GATE_columnN), so a copy's pin
                    # has no endpoint at placement. Its enable is the original gate's
                    # net, so the original's pin stands in, and the report lists it.
                    original = COPY_PATTERN.sub(r"\1\2", endpoint)
                    if original != endpoint and stages[stage][key].get(original) is not None:
                        at_stages[stage] = stages[stage][key][original]
                        run.copied.setdefault((stage, side), []).append((endpoint, original))
                    else:
                        run.missing.setdefault((stage, side), []).append(endpoint)
                run.rows[side].append((endpoint, slack, at_stages))
        return run

    @classmethod
    def kept(cls, folder):
        path = Path(folder) / KEPT_TABLE
        if not path.is_file():
            raise CannotRun(f"run {Path(folder).name}: {path} is missing")
        run = cls(Path(folder).name)
        run.repaired = read_repair_margins(Path(folder) / KEPT_MARGINS)
        run.classes = read_classes(Path(folder) / KEPT_CLASSES)
        lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
        for row in csv.DictReader(lines, delimiter="\t"):
            try:
                side = row["side"]
                at_stages = {stage: None if row[f"{stage}_ps"] == "-" else float(row[f"{stage}_ps"]) for stage in STAGES}
                entry = (row["endpoint"], float(row["signoff_ps"]), at_stages)
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}: cannot parse row {row}") from None
            if side not in SIDES:
                raise CannotRun(f"{path}: unknown side {side}")
            run.rows[side].append(entry)
        for side in SIDES:
            if not run.rows[side]:
                raise CannotRun(f"{path} holds no {side} endpoint")
        return run

    def extra(self, table, stage, endpoint):
        """Extra hold margin that a table gives the endpoint's instance at a stage."""
        kind = self.classes.get(endpoint.rpartition("/")[0])
        return table[stage].get(kind, 0.0) if kind else 0.0

    def floor(self, stage, side, endpoint):
        """The hold margin that this run's stage repaired the endpoint to, below which its drift is not counted."""
        if side != "hold" or stage not in HOLD_REPAIR_STAGES:
            return None
        return self.repaired[stage]["hold"] + self.extra(self.repaired, stage, endpoint)

    def drifts(self, stage, side):
        """Stage slack less sign-off slack for each endpoint: what the stage promised and sign-off did not see.

        A hold endpoint that the margins in force give extra margin is judged by its drift less that extra."""
        entries = []
        for endpoint, slack, at_stages in self.rows[side]:
            at_stage = at_stages[stage]
            if at_stage is None:
                continue
            floor = self.floor(stage, side, endpoint)
            if floor is not None and at_stage < floor:
                continue
            extra = self.extra(self.in_force, stage, endpoint) if side == "hold" else 0.0
            entries.append((at_stage - slack - extra, endpoint, slack, at_stage))
        return entries

    def short(self, stage, side):
        """Endpoints that the stage left below the margin that it repaired them to."""
        return [endpoint for endpoint, slack, at_stages in self.rows[side]
                if at_stages[stage] is not None and self.floor(stage, side, endpoint) is not None
                and at_stages[stage] < self.floor(stage, side, endpoint)]

    def write_margins(self, path):
        with path.open("w") as stream:
            stream.write(f"# Written by scripts/stage_drift/stage_drift.py --keep: the hold margins that run {self.name}'s stages repaired to\n")
            stream.write("stage,hold_margin_ps," + ",".join(EXTRA_CLASSES.values()) + "\n")
            for stage in sorted(self.repaired):
                values = self.repaired[stage]
                stream.write(f"{stage},{values['hold']:g}," + ",".join(f"{values[kind]:g}" for kind in EXTRA_CLASSES) + "\n")
        say(f"repair margins kept in {path}")

    def write_classes(self, path):
        with path.open("w") as stream:
            stream.write("instance\tclass\n")
            for instance, kind in sorted(self.classes.items()):
                stream.write(f"{instance}\t{kind}\n")
        say(f"extra-margin classes kept in {path}")

    def write(self, path):
        path.parent.mkdir(parents=True, exist_ok=True)
        with path.open("w") as stream:
            stream.write(f"# Written by scripts/stage_drift/stage_drift.py --keep from run {self.name}'s stage databases and sign-off timing\n")
            stream.write("# Slack in ps of the worst sign-off endpoints at sign-off and at each stage, worst over the corners\n")
            stream.write("side\tendpoint\tsignoff_ps\t" + "\t".join(f"{stage}_ps" for stage in STAGES) + "\n")
            for side in SIDES:
                for endpoint, slack, at_stages in self.rows[side]:
                    stream.write(f"{side}\t{endpoint}\t{slack:.3f}\t" + "\t".join(text(at_stages[stage], 3) for stage in STAGES) + "\n")
        say(f"run kept in {path}")


def read_repair_margins(path):
    """{stage: {'hold': ps, class: extra ps}} that a run's own repairs worked to."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    repaired = {}
    for row in csv.DictReader(lines):
        try:
            stage = row["stage"].strip()
            repaired[stage] = {"hold": float(row["hold_margin_ps"])}
            for kind, column in EXTRA_CLASSES.items():
                repaired[stage][kind] = float(row[column])
        except (KeyError, TypeError, ValueError, AttributeError):
            raise CannotRun(f"{path}: cannot parse row {row}") from None
    for stage in HOLD_REPAIR_STAGES:
        if stage not in repaired:
            raise CannotRun(f"{path} has no {stage} row")
    return repaired


def read_classes(path):
    """{instance: class} of the instances that a run's repairs gave extra hold margin."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    numbered = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1) if not line.startswith("#")]
    if not numbered or numbered[0][1].split("\t") != ["instance", "class"]:
        raise CannotRun(f"{path} does not begin with the line 'instance<TAB>class'")
    classes = {}
    for number, line in numbered[1:]:
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in EXTRA_CLASSES:
            raise CannotRun(f"{path}:{number}: cannot parse '{line}'")
        classes[fields[0]] = fields[1]
    return classes


def read_margins(path):
    """{stage: {side: ps or None, 'rank': percentile}}; a margin that is not a number is not set."""
    margins = {}
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    with path.open(newline="") as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            stage = (row.get("stage") or "").strip()
            if stage not in STAGES:
                raise CannotRun(f"{path}: unknown stage {stage}")
            try:
                rank = float((row.get("percentile") or "").strip())
            except ValueError:
                raise CannotRun(f"{path}: {stage} has no percentile") from None
            if not 0 < rank <= 100:
                raise CannotRun(f"{path}: {stage} percentile {rank:g} is not within 0 to 100")
            margins[stage] = {"rank": rank}
            for side in SIDES:
                value = (row.get(f"{side}_margin_ps") or "").strip()
                try:
                    margins[stage][side] = float(value)
                except ValueError:
                    margins[stage][side] = None
            for kind, column in EXTRA_CLASSES.items():
                try:
                    margins[stage][kind] = float((row.get(column) or "").strip())
                except ValueError:
                    raise CannotRun(f"{path}: {stage} has no {column}") from None
    for stage in STAGES:
        if stage not in margins:
            raise CannotRun(f"{path} has no row for {stage}")
    return margins


def main():
    parser = argparse.ArgumentParser(description="judge each stage's setup and hold margin against the slack drift of single endpoints to sign-off")
    parser.add_argument("runs", nargs="*", help=f"earlier run folders, each with a {KEPT_TABLE} written by --keep")
    parser.add_argument("--name", default="final", help="this run's name in the tables")
    parser.add_argument("--reports", default="build/mipgen/reports", type=Path, help="this run's stage summaries")
    parser.add_argument("--signoff", default="build/signoff/mipgen/report.json", type=Path, help="this run's sign-off report")
    parser.add_argument("--timing", type=Path, help="sign-off's timing folder of the mode, by default beside the report")
    parser.add_argument("--endpoints", default="build/mipgen/stage_drift", type=Path, help="folder of the stage endpoint tables")
    parser.add_argument("--measure", action="store_true", help="time the stage databases first, writing the tables")
    parser.add_argument("--build", default="build/mipgen", type=Path, help="folder of the stage databases")
    parser.add_argument("--checkout", default=".", type=Path, help="checkout whose flow built the databases")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", default=1, type=int, help="threads of each session")
    parser.add_argument("--sessions", default=3, type=int, help="sessions at a time")
    parser.add_argument("--timeout", default=3600, type=int, help="seconds that a session may take")
    parser.add_argument("--setup-count", default=500, type=int, help="worst setup endpoints at sign-off that are judged")
    parser.add_argument("--hold-count", default=500, type=int, help="worst hold endpoints at sign-off that are judged")
    parser.add_argument("--margins", default=HERE / "margins.csv", type=Path)
    parser.add_argument("--built-with", type=Path, help="margin table that this run's stages repaired to, by default --margins")
    parser.add_argument("--classes", type=Path, help=f"this run's {KEPT_CLASSES}, by default in --reports")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="SS,FF", help="sign-off's slow and fast corners, the flow's two")
    parser.add_argument("--report", default="build/mipgen/reports/stage_drift.rpt", type=Path)
    parser.add_argument("--keep", type=Path, help=f"write this run's {KEPT_TABLE} into this folder")
    parser.add_argument("--listed", default=5, type=int, help="endpoints listed beyond each margin")
    args = parser.parse_args()

    corners = args.corners.split(",")
    timing = args.timing or args.signoff.parent / "timing" / args.mode
    counts = {"setup": args.setup_count, "hold": args.hold_count}
    lines = []
    faults = []
    try:
        margins = read_margins(args.margins)

        # Time the stage databases
        args.endpoints.mkdir(parents=True, exist_ok=True)
        if args.measure:
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.sessions) as pool:
                jobs = [pool.submit(measure, stage, args, args.endpoints) for stage in STAGES]
                errors = [job.exception() for job in jobs if job.exception()]
            if errors:
                raise CannotRun("; ".join(str(error) for error in errors))

        # Read this run's tables
        say(f"reading sign-off's endpoint slacks from {timing}")
        signoff, signoff_worst = read_signoff_tables(timing, corners)
        if not args.signoff.is_file():
            raise CannotRun(f"{args.signoff} is missing")
        figures = json.loads(args.signoff.read_text()).get("figures", {})
        for side, key in SIDES.items():
            for corner in corners:
                name = f"{side}_slack_{args.mode}_{corner}_ns"
                if name not in figures:
                    raise CannotRun(f"{args.signoff} has no {name}")
                if abs(1e3 * float(figures[name]) - signoff_worst[key][corner]) > 0.01:
                    raise CannotRun(f"{args.signoff} gives {name} {figures[name]}, its endpoint table {signoff_worst[key][corner]:.3f} ps")
        stages = {}
        for stage in STAGES:
            say(f"reading the {stage} endpoint slacks from {args.endpoints / (stage + '.tsv')}")
            stages[stage] = read_stage_table(args.endpoints / f"{stage}.tsv")
        current = Run.measured(args.name, signoff, stages, counts)
        built_with = read_margins(args.built_with or args.margins)
        current.repaired = {stage: {key: built_with[stage][key] for key in ["hold", *EXTRA_CLASSES]} for stage in HOLD_REPAIR_STAGES}
        for stage, values in current.repaired.items():
            if values["hold"] is None:
                raise CannotRun(f"{args.built_with or args.margins} sets no {stage} hold margin")
        current.classes = read_classes(args.classes or args.reports / KEPT_CLASSES)
        earlier = []
        for folder in args.runs:
            say(f"reading run {folder}")
            earlier.append(Run.kept(folder))
        runs = earlier + [current]
        extras_in_force = {stage: {kind: margins[stage][kind] for kind in EXTRA_CLASSES} for stage in STAGES}
        for run in runs:
            run.in_force = extras_in_force

        # Sign-off's figures
        lines.append(f"Run {current.name}: sign-off slack in mode {args.mode}, ps")
        lines.append("  " + "".join(f"{side + ' ' + corner:>14}" for side in SIDES for corner in corners))
        lines.append("  " + "".join(f"{signoff_worst[SIDES[side]][corner]:>14.1f}" for side in SIDES for corner in corners))
        for side in SIDES:
            rows = current.rows[side]
            lines.append(f"  {len(rows)} worst {side} endpoints judged, sign-off slack {rows[0][1]:.1f} to {rows[-1][1]:.1f} ps")
        lines.append("")

        # The stage sessions against the stages' own summaries
        lines.append("Worst slack of the stage sessions against the stage summaries, ps")
        lines.append(f"  {'stage':<8}{'setup':>9}{'summary':>9}{'hold':>9}{'summary':>9}")
        for stage in STAGES:
            summary = read_summary(args.reports / f"{stage}_summary.txt")
            cells = []
            for side, key in SIDES.items():
                worst = min(stages[stage][key].values())
                try:
                    stated = float(summary[SUMMARY_KEYS[side]])
                except (KeyError, ValueError):
                    raise CannotRun(f"{args.reports / (stage + '_summary.txt')} has no {SUMMARY_KEYS[side]}") from None
                if abs(worst - stated) > SUMMARY_TOLERANCE_PS:
                    faults.append(f"{stage} {side}: the session's worst slack {worst:.1f} ps is not the stage's {stated:.1f} ps, so it did not time as the stage did")
                cells.append(f"{worst:>9.1f}{stated:>9.1f}")
            lines.append(f"  {stage:<8}" + "".join(cells))
        lines.append("")

        # Pins of clock gate copies that a stage timed as the gate they were copied from
        if current.copied:
            lines.append("Endpoints timed at a stage as the clock gate that the tree stage copied them from")
            for (stage, side), pairs in sorted(current.copied.items()):
                for endpoint, original in pairs:
                    lines.append(f"  {stage} {side}: {endpoint} as {original}")
            lines.append("")

        # Endpoints that a stage did not time
        for (stage, side), endpoints in sorted(current.missing.items()):
            faults.append(f"{stage} {side}: {len(endpoints)} of the judged endpoints are not timed at the stage, first {endpoints[0]}")

        # Drift percentiles of each run, judged against the margins
        for run in runs:
            lines.append(f"Endpoint drift of run {run.name} (stage slack less sign-off's, worst over the corners), ps")
            lines.append(f"  {'stage':<7}{'side':<7}{'count':>6}{'short':>6}" + "".join(f"{label(rank):>8}" for rank in PERCENTILES)
                         + f"{'judged':>8}{'margin':>8}  verdict")
            for stage in STAGES:
                rank = margins[stage]["rank"]
                for side in SIDES:
                    drifts = [entry[0] for entry in run.drifts(stage, side)]
                    short = len(run.short(stage, side))
                    margin = margins[stage][side]
                    if not drifts:
                        verdict = "FAIL"
                        faults.append(f"{stage} {side}: run {run.name} has no drift")
                        judged = None
                    else:
                        judged = percentile(drifts, rank)
                        if margin is None:
                            verdict = "FAIL"
                            faults.append(f"{stage} {side} margin is not set in {args.margins}")
                        elif judged > margin:
                            verdict = "FAIL"
                            faults.append(f"{stage} {side} margin {margin:g} ps is below the {label(rank)} drift of run {run.name}, {judged:.1f} ps")
                        else:
                            verdict = "PASS"
                    figures_text = "".join(f"{text(percentile(drifts, each) if drifts else None):>8}" for each in PERCENTILES)
                    lines.append(f"  {stage:<7}{side:<7}{len(drifts):>6}{short:>6}{figures_text}{label(rank):>8}{text(margin, 0):>8}  {verdict}")
            lines.append(f"  (short: hold endpoints that the stage left below the margin that it repaired them to in this run, "
                         + ", ".join(f"{stage} {run.repaired[stage]['hold']:g} ps" for stage in sorted(run.repaired))
                         + " and the extras of its tap links and macros, not counted; hold drift is judged less the extra"
                         + " margin that the table gives an endpoint's instance, "
                         + ", ".join(f"{stage} " + " and ".join(f"{kind} {extras_in_force[stage][kind]:g}" for kind in EXTRA_CLASSES)
                                     for stage in sorted(HOLD_REPAIR_STAGES)) + " ps)")
            lines.append("")

        # The margin that covers every run listed
        lines.append("Smallest margin that covers the judged drift of every run listed, ps")
        lines.append(f"  {'stage':<7}{'side':<7}" + "".join(f"{run.name[-12:]:>13}" for run in runs) + f"{'covers':>8}{'margin':>8}")
        for stage in STAGES:
            rank = margins[stage]["rank"]
            for side in SIDES:
                judged = [percentile([entry[0] for entry in run.drifts(stage, side)], rank)
                          if run.drifts(stage, side) else None for run in runs]
                seen = [value for value in judged if value is not None]
                cover = math.ceil(max(max(seen), 0.0)) if seen else None
                lines.append(f"  {stage:<7}{side:<7}" + "".join(f"{text(value):>13}" for value in judged)
                             + f"{text(cover, 0):>8}{text(margins[stage][side], 0):>8}")
        lines.append("")

        # Endpoints of this run beyond their margin, which the percentile leaves out
        lines.append(f"Endpoints of run {current.name} that drift beyond the margin (shown, not judged)")
        for stage in STAGES:
            for side in SIDES:
                margin = margins[stage][side]
                if margin is None:
                    continue
                beyond = sorted((entry for entry in current.drifts(stage, side) if entry[0] > margin), reverse=True)
                lines.append(f"  {stage} {side}: {len(beyond)} of {len(current.rows[side])} beyond {margin:g} ps")
                for drift, endpoint, slack, at_stage in beyond[:args.listed]:
                    lines.append(f"    {drift:7.1f}  {endpoint} (stage {at_stage:.1f}, sign-off {slack:.1f})")
        lines.append("")

        if args.keep:
            current.write(args.keep / KEPT_TABLE)
            current.write_margins(args.keep / KEPT_MARGINS)
            current.write_classes(args.keep / KEPT_CLASSES)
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
