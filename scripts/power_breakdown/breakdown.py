#!/usr/bin/env python3
# Power by unit and by group

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
SETUP = Path("build/tech/setup.tcl")
SESSION_TIMEOUT_S = 3600

# The split must add up to sign-off's total to this share
GAP_LIMIT_PCT = 1.0

GROUPS = ["clock", "register", "combinational", "macro"]
GROUP_TITLES = {
    "clock": "Clock network",
    "register": "Registers",
    "combinational": "Combinational",
    "macro": "Macros",
}
SIGNOFF_GROUPS = {
    "clock": "clock_power_mw",
    "register": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
}

# Synthesis keeps the unit prefix on every name when it flattens the design.
UNIT_PATTERN = re.compile(r"^(u_[A-Za-z0-9_]+)\.")

# Top-level rows for cells that belong to no unit, in the order they are tried
# Placement names the port buffers, and hold repair also buffers some port nets.
HOLD_BUFFER = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$|scan_in_\d+_buffer$")
TOP_ROWS = [
    ("clock tree", lambda row: row["on_clock"] == "1"),
    ("port buffers", lambda row: PORT_BUFFER.match(row["instance"])
     or (row["on_port"] == "1" and not HOLD_BUFFER.match(row["instance"]))),
    ("hold buffers", lambda row: HOLD_BUFFER.match(row["instance"])),
    ("repair buffers", lambda row: re.match(r"(place|wire|rebuffer|load_slew|clone|fanout|split|max_length)\d+$", row["instance"])),
    ("top-level logic", lambda row: True),
]
NO_MODEL_ROW = "fill and tap cells"


class CannotRun(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} is missing")
    return path


def read_figures(report):
    try:
        figures = json.loads(report.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise CannotRun(f"{report} has no figures ({error})")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"] + list(SIGNOFF_GROUPS.values())
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CannotRun(f"{report} lacks the figures {', '.join(missing)}")
    return figures


def read_limits(limits):
    """Port driver, port load in fF and the stated power of each macro in mW."""
    try:
        data = tomllib.loads(limits.read_text())
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{limits} can't be read ({error})")
    driver = load = None
    for port in data.get("timing", {}).get("port", []):
        if port.get("name") == "*":
            driver = port.get("driver", driver)
            load = port.get("load_ff", load)
    if driver is None or load is None:
        raise CannotRun(f"{limits} gives no driver and load_ff for every port (timing.port, name \"*\")")
    stated = data.get("power", {}).get("macro_mw", {})
    return driver, load, stated


def same_layout(report, database):
    """Sign-off's report holds the SHA-256 of the database that it measured."""
    inputs = json.loads(report.read_text()).get("inputs", {})
    recorded = [value for key, value in inputs.items() if key.endswith("final.odb")]
    if not recorded:
        raise CannotRun(f"{report} names no final.odb among its inputs")
    digest = hashlib.sha256()
    with open(database, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in recorded:
        raise CannotRun(f"{database} is not the layout that {report} measured (SHA-256 differs)")


def run_session(args, script, log, environment):
    say(f"OpenROAD session {script.name} on 4 threads, log {log}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(
                ["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the session {script.name} ran over {SESSION_TIMEOUT_S} s")
        except FileNotFoundError:
            raise CannotRun("openroad is not on the path")
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("power_breakdown:"):
            print(line, flush=True)
    if result.returncode != 0 or not any(line.startswith("power_breakdown: wrote") for line in lines):
        for line in lines[-5:]:
            print(f"  {line}")
        raise CannotRun(f"the session {script.name} stopped with status {result.returncode}, see {log}")


def run_sessions(args, driver, load):
    """Power without clocks first, then the roles in function mode, each in a session of its own."""
    power_table = args.work / "instances.tsv"
    roles_table = args.work / "roles.tsv"
    environment = dict(os.environ)
    environment.update(
        POWER_DB=str(args.db),
        POWER_SPEF=str(args.spef),
        POWER_ACTIVITY=str(args.activity),
        POWER_TABLE=str(power_table),
        POWER_UNANNOTATED=str(args.work / "unannotated.txt"),
        POWER_ROLES=str(roles_table),
        POWER_PORT_DRIVER=str(driver),
        POWER_PORT_LOAD_FF=str(load),
    )
    run_session(args, HERE / "instance_power.tcl", args.work / "power.log", environment)
    run_session(args, HERE / "cell_roles.tcl", args.work / "roles.log", environment)
    return power_table, roles_table


def row_of(row):
    unit = UNIT_PATTERN.match(row["instance"])
    if unit:
        return unit.group(1)
    if row["group"] == "none":
        return NO_MODEL_ROW
    for title, test in TOP_ROWS:
        if test(row):
            return title
    raise AssertionError(row["instance"])


def read_roles(table):
    roles = {}
    with open(table, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            roles[row["instance"]] = row
    return roles


def split(power_table, roles_table, stated):
    """Power in mW by row and group, the cell count of each row, the totals and the count of each macro."""
    roles = read_roles(roles_table)
    power = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(int)
    parts = defaultdict(float)
    macros = defaultdict(int)
    modelled = 0
    with open(power_table, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["internal_w"] == "none":
                row.update(group="none", on_clock="0", on_port="0")
            elif row["instance"] in roles:
                row.update({key: roles[row["instance"]][key] for key in ("group", "on_clock", "on_port")})
            else:
                raise CannotRun(f"{row['instance']} has power in {power_table} and no role in {roles_table}")
            row["instance"] = row["instance"].replace("\\", "")
            name = row_of(row)
            cells[name] += 1
            if row["group"] == "none":
                continue
            modelled += 1
            watts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
            power[name][row["group"]] += sum(watts) * 1e3
            for key, value in zip(("internal", "switching", "leakage"), watts):
                parts[key] += value * 1e3
            if row["group"] == "macro":
                macros[row["cell"]] += 1
                added = float(stated.get(row["cell"], 0.0))
                power[name]["macro"] += added
                parts["stated"] += added
    if not cells:
        raise CannotRun(f"{power_table} holds no cells")
    if modelled != len(roles):
        raise CannotRun(f"{roles_table} has {len(roles)} cells and {power_table} {modelled} with a Liberty model")
    return power, cells, parts, macros


def text_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    lines = []
    for number, line in enumerate([header] + rows):
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(line)]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for line in [header] + rows:
        lines.append(f"   * - {line[0]}")
        lines.extend(f"     - {value}" for value in line[1:])
    return lines


def tables(power, cells, parts, figures):
    total = sum(sum(groups.values()) for groups in power.values())
    signoff_total = figures["power_mw"]

    # Units, the largest first
    unit_header = ["Unit", "Cells", "Clock (mW)", "Registers (mW)", "Combinational (mW)", "Macros (mW)", "Total (mW)", "Share (%)"]
    unit_rows = []
    for name in sorted(cells, key=lambda name: (-sum(power[name].values()), name)):
        row_total = sum(power[name].values())
        unit_rows.append([name, f"{cells[name]:,}"] + [f"{power[name][group]:.3f}" for group in GROUPS]
                         + [f"{row_total:.3f}", f"{100 * row_total / total:.1f}"])
    group_totals = {group: sum(power[name][group] for name in power) for group in GROUPS}
    unit_rows.append(["Total", f"{sum(cells.values()):,}"] + [f"{group_totals[group]:.3f}" for group in GROUPS]
                     + [f"{total:.3f}", "100.0"])

    # Groups against sign-off's figures
    group_header = ["Group", "Sign-off (mW)", "This split (mW)", "Difference (mW)", "Share (%)"]
    group_rows = []
    for group in GROUPS:
        ours = group_totals[group]
        theirs = figures[SIGNOFF_GROUPS[group]]
        group_rows.append([GROUP_TITLES[group], f"{theirs:.3f}", f"{ours:.3f}", f"{round(ours - theirs, 3) + 0.0:+.3f}", f"{100 * ours / total:.1f}"])
    group_rows.append(["Total", f"{signoff_total:.3f}", f"{total:.3f}", f"{round(total - signoff_total, 3) + 0.0:+.3f}", "100.0"])

    # Kinds of power
    # Sign-off's total holds the stated macro power on top of its three kinds.
    kind_header = ["Kind", "Sign-off (mW)", "This split (mW)", "Difference (mW)"]
    kind_rows = []
    for kind in ("internal", "switching", "leakage"):
        theirs = figures[f"{kind}_power_mw"]
        kind_rows.append([kind.capitalize(), f"{theirs:.3f}", f"{parts[kind]:.3f}", f"{round(parts[kind] - theirs, 3) + 0.0:+.3f}"])
    theirs = signoff_total - sum(figures[f"{kind}_power_mw"] for kind in ("internal", "switching", "leakage"))
    kind_rows.append(["Stated macro power", f"{theirs:.3f}", f"{parts['stated']:.3f}", f"{round(parts['stated'] - theirs, 3) + 0.0:+.3f}"])
    kind_rows.append(["Total", f"{signoff_total:.3f}", f"{total:.3f}", f"{round(total - signoff_total, 3) + 0.0:+.3f}"])
    return (unit_header, unit_rows), (group_header, group_rows), (kind_header, kind_rows), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's work folder of the same run")
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--activity", type=Path)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tables", type=Path, nargs=2, metavar=("POWER", "ROLES"),
                        help="the power and role tables of earlier sessions, read in place of new ones")
    parser.add_argument("--gap-limit", type=float, default=GAP_LIMIT_PCT, help="percent of sign-off's power_mw")
    args = parser.parse_args()
    args.spef = args.spef or args.signoff / "parasitics" / "TT.spef"
    args.activity = args.activity or args.signoff / "activity" / "activity.tcl"
    report = args.signoff / "report.json"

    try:
        # Check every input before the long session
        for path, what in [(args.db, "layout"), (args.spef, "TT extraction"), (args.activity, "activity file"),
                           (report, "sign-off report"), (args.limits, "limits file"), (SETUP, "technology set-up")]:
            need(path, what)
        figures = read_figures(report)
        driver, load, stated = read_limits(args.limits)
        say(f"layout {args.db}, sign-off {args.signoff}")
        say(f"sign-off's power_mw {figures['power_mw']:.3f} at the workload")
        same_layout(report, args.db)
        say(f"{args.db} is the layout that sign-off measured")
        args.work.mkdir(parents=True, exist_ok=True)

        # Split the power
        if args.tables:
            tables_found = [need(path, "table of an earlier session") for path in args.tables]
            say(f"tables {', '.join(map(str, tables_found))} from earlier sessions")
        else:
            tables_found = run_sessions(args, driver, load)
        power, cells, parts, macros = split(*tables_found, stated)
        units, groups, kinds, total = tables(power, cells, parts, figures)
        counted = ", ".join(f"{count} x {cell} at {float(stated.get(cell, 0.0)):g} mW" for cell, count in sorted(macros.items()))
        say(f"stated macro power from {args.limits}: {counted or 'no macros'}")
        missing = sorted(cell for cell in macros if cell not in stated)
        if missing:
            say(f"the limits file states no power for {', '.join(missing)}, so they count at their Liberty power alone")
    except CannotRun as error:
        print(f"FAIL power-breakdown: {error}", flush=True)
        return 1

    # Write and print the tables
    text = []
    for title, (header, rows) in [("Power by unit", units), ("Power by group", groups), ("Power by kind", kinds)]:
        text += [title, ""] + text_table(header, rows) + [""]
    (args.work / "breakdown.txt").write_text("\n".join(text))
    rst = []
    for header, rows in (units, groups, kinds):
        rst += rst_table(header, rows) + [""]
    (args.work / "breakdown.rst").write_text("\n".join(rst))
    print("\n".join(text), flush=True)
    say(f"tables in {args.work / 'breakdown.txt'} and {args.work / 'breakdown.rst'}")

    # Compare the total with sign-off's
    gap = total - figures["power_mw"]
    share = 100 * gap / figures["power_mw"]
    summary = f"{total:.3f} mW in {len(cells)} rows, {gap:+.3f} mW ({share:+.2f}%) from sign-off's power_mw {figures['power_mw']:.3f} mW"
    if abs(share) > args.gap_limit:
        print(f"FAIL power-breakdown: {summary}, over the {args.gap_limit:g}% limit", flush=True)
        return 1
    print(f"PASS power-breakdown: {summary}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
