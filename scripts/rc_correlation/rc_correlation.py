#!/usr/bin/env python3
# RC correlation against sign-off

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
BUILD = Path(os.path.normpath(HERE.parent.parent / "build"))
JUDGED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SHOWN_LAYERS = ["M1"] + JUDGED_LAYERS
CAP_LIMIT_PCT = 5.0
SLACK_LIMIT_PS = 25.0
SLACK_SHARE = 0.95
WORST_ENDPOINTS = 500

# The split extraction differs from sign-off's only in how wires are cut into segments
NET_TOTAL_LIMIT_PCT = 0.1
NET_LIMIT_PCT = 5.0
NET_LIMIT_FF = 0.05

# The own timing session must give sign-off's slack before its estimate is compared
SESSION_LIMIT_PS = 1.0


class CannotRun(Exception):
    pass


def say(text):
    print(f"rc_correlation: {text}", flush=True)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} is missing")
    return path


def build_only(path):
    """Corrected values go to the build folder, never over a committed file."""
    target = Path(os.path.normpath(Path.cwd() / path))
    if BUILD not in target.parents:
        raise CannotRun(f"{path} is outside build/, and corrected values are written to build/ only")
    return path


def read_layer_rc(path):
    """{layer: (kohm per um, fF per um)} from set_layer_rc lines."""
    found = {}
    for line in need(path, "layer RC file").read_text().splitlines():
        line = line.split("#", 1)[0]
        layer = re.search(r"\bset_layer_rc\b.*-layer\s+(\S+)", line)
        if not layer:
            continue
        res = re.search(r"-resistance\s+(\S+)", line)
        cap = re.search(r"-capacitance\s+(\S+)", line)
        found[layer[1]] = (float(res[1]) if res else None, float(cap[1]) if cap else None)
    missing = [layer for layer in JUDGED_LAYERS if found.get(layer, (None, None))[1] is None]
    if missing:
        raise CannotRun(f"{path} gives no capacitance for {', '.join(missing)}")
    return found


def tcl_words(text):
    return re.findall(r'"([^"]*)"', text)


def signoff_inputs(folder, mode, corner):
    """Sign-off's layout, SPEF, endpoint slacks, libraries and extraction settings."""
    folder = Path(folder)
    timing = folder / "timing" / mode / corner
    inputs = {
        "odb": need(folder / "layout" / "final.odb", "sign-off's layout"),
        "spef": need(folder / "parasitics" / f"{corner}.spef", "sign-off's SPEF"),
        "slacks": need(timing / "sta.tsv", "sign-off's timing facts"),
    }
    script = need(timing / "sta.tcl", "sign-off's timing script").read_text()
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not libs or not tcl_words(libs[1]):
        raise CannotRun(f"no library list in {timing / 'sta.tcl'}")
    inputs["libs"] = tcl_words(libs[1])
    script = need(folder / "parasitics" / f"{corner}.tcl", "sign-off's extraction script").read_text()
    rules = re.search(r'^set ::so::rules "([^"]+)"', script, re.M)
    cuts = re.search(r"^set ::so::cuts \[list (.*)\]$", script, re.M)
    if not rules or not cuts:
        raise CannotRun(f"no rules or cut resistances in {folder / 'parasitics' / (corner + '.tcl')}")
    inputs["rules"] = rules[1]
    inputs["cuts"] = " ".join(tcl_words(cuts[1]))
    return inputs


def start_session(script, variables, log, threads):
    environment = dict(os.environ, RC_THREADS=str(threads), **variables)
    say(f"starting {script.name}, log in {log}")
    stream = open(log, "w")
    process = subprocess.Popen(["openroad", "-no_init", "-exit", str(script)], stdout=stream, stderr=subprocess.STDOUT, env=environment)
    return process, stream, log


def finish_sessions(sessions):
    failed = []
    for process, stream, log in sessions:
        status = process.wait()
        stream.close()
        if status != 0:
            failed.append(f"{log} (exit {status})")
    if failed:
        raise CannotRun(f"a session failed: {', '.join(failed)}")


def read_tsv(path):
    with need(path, "table").open(newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def spef_totals(path):
    """{net: total capacitance in fF} from a SPEF."""
    names = {}
    totals = {}
    scale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0, "NF": 1e6}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                totals[plain(names.get(name, name))] = float(total) * scale
            elif line.startswith("*") and not totals and re.match(r"^\*\d+ \S+$", line):
                number, name = line.split()
                names[number] = name
    if not totals or scale is None:
        raise CannotRun(f"{path} holds no net")
    return totals


def check_nets(net_rows, signoff_caps, lines):
    """The split extraction must give every net sign-off's total."""
    own = {plain(row["net"]): float(row["cap_ff"]) for row in net_rows}
    shared = own.keys() & signoff_caps.keys()
    only_own = len(own.keys() - signoff_caps.keys())
    only_signoff = len(signoff_caps.keys() - own.keys())
    own_total = sum(own[name] for name in shared)
    signoff_total = sum(signoff_caps[name] for name in shared)
    total_pct = 100.0 * (own_total - signoff_total) / signoff_total if signoff_total else 0.0
    off = [name for name in shared
           if abs(own[name] - signoff_caps[name]) > max(NET_LIMIT_FF, NET_LIMIT_PCT / 100.0 * signoff_caps[name])]
    lines.append("Split extraction against sign-off's SPEF")
    lines.append(f"  nets compared {len(shared)}, only in the split {only_own}, only in sign-off's {only_signoff}")
    lines.append(f"  total {own_total:.1f} fF against {signoff_total:.1f} fF ({total_pct:+.3f}%)")
    lines.append(f"  nets off by more than {NET_LIMIT_PCT}% and {NET_LIMIT_FF} fF: {len(off)}")
    for name in sorted(off, key=lambda name: -abs(own[name] - signoff_caps[name]))[:5]:
        lines.append(f"    {name}: {own[name]:.4f} fF against {signoff_caps[name]:.4f} fF")
    faults = []
    if not shared:
        faults.append("no net of the split extraction is in sign-off's SPEF")
    if abs(total_pct) > NET_TOTAL_LIMIT_PCT or off or only_own or only_signoff:
        faults.append(f"the split extraction does not reproduce sign-off's net totals ({total_pct:+.3f}%, {len(off)} nets off, "
                      f"{only_own + only_signoff} unmatched)")
    return faults


def layer_sums(rows):
    sums = {}
    for row in rows:
        entry = sums.setdefault(row["layer"], {"length": 0.0, "cap": 0.0, "res": 0.0, "clock_length": 0.0})
        entry["length"] += float(row["length_um"])
        entry["cap"] += float(row["cap_ff"])
        entry["res"] += float(row["res_ohm"])
        if row["kind"] == "clock":
            entry["clock_length"] += float(row["length_um"])
    return sums


def global_lengths(log):
    """{layer: um} from the global router's length table in the estimate's log."""
    lengths = {}
    if log.is_file():
        table = log.read_text().partition("Global route wire length by layer")[2]
        for layer, microns in re.findall(r"^(\S+)\s+([\d.]+)um\s", table, re.M):
            lengths.setdefault(layer, float(microns))
    return lengths


def check_layers(sums, layer_rc, rc_name, routed, lines):
    """Estimated against extracted capacitance on each layer."""
    faults = []
    lines.append(f"Wire capacitance by layer (estimate: routed length times the C of {rc_name})")
    lines.append(f"  {'layer':<6}{'length um':>12}{'grt um':>10}{'clock um':>10}{'flow fF/um':>12}{'estimate fF':>13}{'extracted fF':>14}"
                 f"{'diff':>9}{'extr fF/um':>12}{'flow ohm/um':>13}{'extr ohm/um':>13}  verdict")
    for layer in SHOWN_LAYERS:
        entry = sums.get(layer, {"length": 0.0, "cap": 0.0, "res": 0.0, "clock_length": 0.0})
        flow_res, flow_cap = layer_rc.get(layer, (None, None))
        estimate = entry["length"] * flow_cap if flow_cap is not None else None
        extracted = entry["cap"]
        per_um = extracted / entry["length"] if entry["length"] else 0.0
        res_per_um = entry["res"] / entry["length"] if entry["length"] else 0.0
        if layer not in JUDGED_LAYERS:
            verdict = "not judged"
            diff = ""
        elif entry["length"] == 0 and extracted == 0:
            verdict = "no wire"
            diff = ""
        else:
            pct = 100.0 * (estimate - extracted) / extracted if extracted else float("inf")
            diff = f"{pct:+.1f}%"
            verdict = "PASS" if abs(pct) <= CAP_LIMIT_PCT else "FAIL"
            if verdict == "FAIL":
                faults.append(f"{layer} estimate is {pct:+.1f}% from extraction, beyond {CAP_LIMIT_PCT:.0f}%")
        flow_per_um = f"{flow_cap:.4f}" if flow_cap is not None else "-"
        flow_ohms = f"{flow_res * 1e3:.2f}" if flow_res is not None else "-"
        estimate_text = f"{estimate:.1f}" if estimate is not None else "-"
        routed_text = f"{routed[layer]:.1f}" if layer in routed else "-"
        lines.append(f"  {layer:<6}{entry['length']:>12.1f}{routed_text:>10}{entry['clock_length']:>10.1f}{flow_per_um:>12}{estimate_text:>13}"
                     f"{extracted:>14.1f}{diff:>9}{per_um:>12.4f}{flow_ohms:>13}{res_per_um:>13.2f}  {verdict}")
    return faults


def corrected_rc(sums, layer_rc, rc_name, generated_from):
    lines = [
        f"# Generated by scripts/rc_correlation/rc_correlation.py from {generated_from}",
        "# Per-layer wire RC of the routed layout, in kohm and fF per um",
    ]
    for layer in JUDGED_LAYERS:
        entry = sums.get(layer)
        if not entry or not entry["length"]:
            res, cap = layer_rc[layer]
            lines.append(f"# {layer} holds no routed wire, so it keeps the value of {rc_name}")
        else:
            res = entry["res"] / entry["length"] / 1e3
            cap = entry["cap"] / entry["length"]
        resistance = f" -resistance {res:.5E}" if res is not None else ""
        lines.append(f"set_layer_rc -layer {layer}{resistance} -capacitance {cap:.5E}")
    return lines


def signoff_slacks(path):
    """{endpoint: worst setup slack in ps} from sign-off's timing facts."""
    slacks = {}
    roles = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            value = float(fields[4]) * 1e3
            if value < slacks.get(fields[5], float("inf")):
                slacks[fields[5]] = value
                roles[fields[5]] = fields[2]
    if not slacks:
        raise CannotRun(f"{path} holds no setup slack")
    return slacks, roles


def own_slacks(path):
    slacks = {}
    for row in read_tsv(path):
        name = plain(row["endpoint"])
        slacks[name] = min(float(row["slack_ps"]), slacks.get(name, float("inf")))
    return slacks


def check_slack(extracted, roles, control, estimated, lines):
    faults = []
    worst = sorted(extracted, key=extracted.get)[:WORST_ENDPOINTS]
    lines.append(f"Setup slack on the {len(worst)} worst endpoints of sign-off's timing")
    if len(worst) < WORST_ENDPOINTS:
        lines.append(f"  note: the design has only {len(worst)} timed setup endpoints")

    # The own session must reproduce sign-off before its estimate means anything
    unmatched = [name for name in worst if name not in control]
    drift = [abs(control[name] - extracted[name]) for name in worst if name in control]
    worst_drift = max(drift) if drift else float("inf")
    lines.append(f"  own session on sign-off's SPEF: largest difference {worst_drift:.2f} ps, {len(unmatched)} endpoints missing")
    if unmatched or worst_drift > SESSION_LIMIT_PS:
        faults.append(f"the own session does not reproduce sign-off's slack (largest difference {worst_drift:.2f} ps, "
                      f"{len(unmatched)} endpoints missing), so the estimate can't be judged against it")

    # Estimated against extracted
    differences = {name: estimated[name] - extracted[name] for name in worst if name in estimated}
    missing = [name for name in worst if name not in estimated]
    within = sum(1 for value in differences.values() if abs(value) <= SLACK_LIMIT_PS)
    share = within / len(worst) if worst else 0.0
    values = sorted(differences.values())
    if values:
        middle = values[len(values) // 2]
        lines.append(f"  estimate minus extracted: median {middle:+.1f} ps, lowest {values[0]:+.1f} ps, highest {values[-1]:+.1f} ps")
    lines.append(f"  within {SLACK_LIMIT_PS:.0f} ps: {within} of {len(worst)} ({100 * share:.1f}%), "
                 f"needed {100 * SLACK_SHARE:.0f}%; missing from the estimate {len(missing)}")
    bins = [(-float("inf"), -50), (-50, -25), (-25, -10), (-10, 10), (10, 25), (25, 50), (50, float("inf"))]
    lines.append(f"  {'estimate - extracted':<24}{'endpoints':>10}")
    for low, high in bins:
        count = sum(1 for value in values if low < value <= high or (low == -float("inf") and value <= high))
        label = f"{'' if low == -float('inf') else f'{low:+.0f}'} .. {'' if high == float('inf') else f'{high:+.0f}'} ps"
        lines.append(f"  {label:<24}{count:>10}")
    lines.append(f"  {'endpoint':<72}{'role':>14}{'extracted':>11}{'estimate':>10}{'diff':>9}")
    for name in sorted(differences, key=lambda name: -abs(differences[name]))[:10]:
        lines.append(f"  {name[-72:]:<72}{roles.get(name, ''):>14}{extracted[name]:>11.1f}{estimated[name]:>10.1f}{differences[name]:>+9.1f}")
    if share < SLACK_SHARE:
        faults.append(f"only {100 * share:.1f}% of the {len(worst)} worst endpoints are within {SLACK_LIMIT_PS:.0f} ps, "
                      f"below {100 * SLACK_SHARE:.0f}%")
    return faults


def main():
    parser = argparse.ArgumentParser(description="judge the flow's wire RC and its global-route slack against sign-off's extraction")
    parser.add_argument("--signoff", default="build/signoff/mipgen", type=Path, help="sign-off's run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS", help="sign-off's slow corner")
    parser.add_argument("--layer-rc", default="scripts/rc_correlation/layer_rc.tcl", type=Path,
                        help="the flow's per-layer set_layer_rc file, read over the platform's values")
    parser.add_argument("--work", default="build/mipgen/rc_correlation", type=Path)
    parser.add_argument("--report", default="build/mipgen/reports/rc_correlation.rpt", type=Path)
    parser.add_argument("--write-layer-rc", type=Path, help="write the corrected set_layer_rc here, inside build/")
    parser.add_argument("--threads", default=4, type=int, help="threads for all sessions together")
    parser.add_argument("--reuse", action="store_true", help="judge the tables already in the work folder")
    parser.add_argument("--only", choices=["layers", "slack"], help="judge one half alone")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        if args.write_layer_rc:
            build_only(args.write_layer_rc)
        inputs = signoff_inputs(args.signoff, args.mode, args.corner)
        layer_rc = read_layer_rc(args.layer_rc)
        args.work.mkdir(parents=True, exist_ok=True)
        layers = args.only in (None, "layers")
        slack = args.only in (None, "slack")

        # Run the extraction and the two timing sessions side by side
        if not args.reuse:
            stale = (["layer_caps.tsv", "net_caps.tsv"] if layers else []) + (["estimated.tsv", "extracted.tsv"] if slack else [])
            for name in stale:
                (args.work / name).unlink(missing_ok=True)
            sessions = []
            spare = max(1, args.threads - 2)
            if layers:
                sessions.append(start_session(HERE / "layer_caps.tcl", {
                    "RC_DB": str(inputs["odb"]), "RC_RULES": inputs["rules"], "RC_CUTS": inputs["cuts"],
                    "RC_WORK": str(args.work)}, args.work / "layer_caps.log", 1))
            if slack:
                timing = {"RC_DB": str(inputs["odb"]), "RC_LIBS": " ".join(inputs["libs"])}
                sessions.append(start_session(HERE / "slack.tcl", timing | {
                    "RC_SPEF": str(inputs["spef"]), "RC_ENDPOINTS": str(args.work / "extracted.tsv")}, args.work / "extracted.log", 1))
                sessions.append(start_session(HERE / "slack.tcl", timing | {
                    "RC_LAYER_RC": str(args.layer_rc), "RC_ENDPOINTS": str(args.work / "estimated.tsv")},
                    args.work / "estimated.log", spare))
            finish_sessions(sessions)

        lines.append(f"Layout {inputs['odb']}")
        lines.append(f"Sign-off SPEF {inputs['spef']}, rules {inputs['rules']}")
        lines.append("")
        if layers:
            # Split extraction: one segment per wire shape, booked to the shape's layer
            say("reading the split extraction and sign-off's SPEF")
            faults += check_nets(read_tsv(args.work / "net_caps.tsv"), spef_totals(inputs["spef"]), lines)
            lines.append("")
            sums = layer_sums(read_tsv(args.work / "layer_caps.tsv"))
            faults += check_layers(sums, layer_rc, args.layer_rc, global_lengths(args.work / "estimated.log"), lines)
            lines.append("  (grt um is the global router's length in the slack estimate, for comparison only)")
            lines.append("")
            corrected = corrected_rc(sums, layer_rc, args.layer_rc, f"the extraction of {inputs['odb']} with {inputs['rules']}")
            lines.append("Corrected layer RC")
            lines += [f"  {line}" for line in corrected if not line.startswith("#")]
            lines.append("")
            if args.write_layer_rc:
                args.write_layer_rc.parent.mkdir(parents=True, exist_ok=True)
                args.write_layer_rc.write_text("\n".join(corrected) + "\n")
                say(f"corrected layer RC written to {args.write_layer_rc}")
        if slack:
            # Global-route estimate of the final netlist against sign-off's extracted timing
            say("comparing endpoint slack")
            extracted, roles = signoff_slacks(inputs["slacks"])
            faults += check_slack(extracted, roles, own_slacks(args.work / "extracted.tsv"),
                                  own_slacks(args.work / "estimated.tsv"), lines)
            lines.append("")
    except CannotRun as error:
        faults.append(f"cannot run: {error}")
    except (OSError, ValueError, KeyError) as error:
        faults.append(f"cannot run: {type(error).__name__}: {error}")

    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("rc_correlation: PASS" if not faults else f"rc_correlation: FAIL ({len(faults)} finding{'' if len(faults) == 1 else 's'})")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"report written to {args.report}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
