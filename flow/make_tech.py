#!/usr/bin/env python3
# Technology set-up generator

import argparse
import fnmatch
import gzip
import re
import shutil
import sys
from pathlib import Path

CATEGORIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_list(path):
    rows = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            rows.append(line.split())
    return rows


def library_file(lib_dir, category, vt, corner):
    found = sorted(lib_dir.glob(f"asap7sc7p5t_{category}_{VT_NAMES[vt]}_{corner}_nldm_*.lib*"))
    if len(found) != 1:
        sys.exit(f"make_tech: expected one {category} {vt} {corner} library in {lib_dir}, found {len(found)}")
    return found[0]


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def mark_dont_use(text, patterns):
    # Insert the attribute right after each matching cell's opening brace
    marked = []

    def mark(match):
        name = match.group(1)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            marked.append(name)
            return match.group(0) + "\n    dont_use : true ;"
        return match.group(0)

    text = re.sub(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", mark, text, flags=re.M)
    return text, marked


def cell_names(text):
    return re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, flags=re.M)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_paths(items):
    return "[list " + " ".join(items) + "]"


def main():
    parser = argparse.ArgumentParser(description="write the run-time technology set-up")
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path, help="folder of the cell lists")
    parser.add_argument("--vt", nargs="+", default=["L", "SL"], help="flavours, default first")
    parser.add_argument("--macros", nargs="+", default=["fakeram7_128x64", "fakeram_256x64"])
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    platform = args.platform
    lib_dir = platform / "lib" / "NLDM"
    out = args.out
    if out.exists():
        shutil.rmtree(out)
    (out / "lef").mkdir(parents=True)
    for corner in CORNERS:
        (out / "lib" / corner).mkdir(parents=True)

    # Read the team's lists
    dont_use = [row[0] for row in read_list(args.cells / "dont_use.txt")]
    clock_tree = [row[0] for row in read_list(args.cells / "clock_tree.txt")]
    hold_fix = [row[0] for row in read_list(args.cells / "hold_fix.txt")]
    tie = read_list(args.cells / "tie.txt")
    physical = read_list(args.cells / "filler.txt")
    scan = read_list(args.cells / "scan.txt")

    # Copy the Liberty views with the don't-use attribute added
    print(f"make_tech: libraries from {lib_dir}, flavours {' '.join(args.vt)}", flush=True)
    libs = {corner: [] for corner in CORNERS}
    known = set()
    excluded = set()
    for corner, tag in CORNERS.items():
        for vt in args.vt:
            for category in CATEGORIES:
                source = library_file(lib_dir, category, vt, tag)
                text, marked = mark_dont_use(read_text(source), dont_use)
                known.update(cell_names(text))
                excluded.update(marked)
                target = out / "lib" / corner / source.name.removesuffix(".gz")
                target.write_text(text)
                libs[corner].append(target)

    # Macros have one typical view, which serves every corner
    # A copy for each corner, renamed, since one library can't serve two corners in a session
    macro_lefs = []
    for macro in args.macros:
        text = (lib_dir / f"{macro}.lib").read_text()
        for corner in CORNERS:
            renamed = re.sub(rf"^library\s*\(\s*{macro}\s*\)", f"library({macro}_{corner})", text, count=1, flags=re.M)
            (out / "lib" / corner / f"{macro}.lib").write_text(renamed)
        shutil.copy(platform / "lef" / f"{macro}.lef", out / "lef" / f"{macro}.lef")
        macro_lefs.append(out / "lef" / f"{macro}.lef")

    # Copy the physical views
    tech_lef = next((platform / "lef").glob("asap7_tech_1x_*.lef"))
    shutil.copy(tech_lef, out / "lef" / tech_lef.name)
    cell_lefs = []
    for vt in args.vt:
        source = next((platform / "lef").glob(f"asap7sc7p5t_28_{vt}_1x_*.lef"))
        shutil.copy(source, out / "lef" / source.name)
        cell_lefs.append(out / "lef" / source.name)

    # Check every listed cell against the libraries, physical-only cells against the LEF
    listed = clock_tree + hold_fix + [row[0] for row in tie] + [name for row in scan for name in row[1:]]
    missing = [name for name in listed if name not in known]
    drawn = set()
    for path in cell_lefs:
        drawn.update(re.findall(r"^MACRO\s+(\S+)", path.read_text(), flags=re.M))
    missing += [row[1] for row in physical if row[1] not in drawn]
    if missing:
        sys.exit(f"make_tech: listed cells missing from the views: {' '.join(missing)}")
    tap = [row[1] for row in physical if row[0] == "tap"]
    banned = [name for name in clock_tree + hold_fix + [row[0] for row in tie] if name in excluded]
    if banned:
        sys.exit(f"make_tech: cells both listed for use and excluded: {' '.join(banned)}")

    # Keep the platform's layer and via RC and give M8 and M9 theirs
    rc = (platform / "setRC.tcl").read_text()
    rc += "\n# Power layers, from the extraction rules\n"
    rc += "set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.0E-10\n"
    rc += "set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.0E-10\n"
    (out / "rc.tcl").write_text(rc)
    shutil.copy(platform / "openRoad" / "make_tracks.tcl", out / "make_tracks.tcl")
    shutil.copy(platform / "liberty_suppressions.tcl", out / "suppress.tcl")

    # Write the expanded lists
    (out / "dont_use.txt").write_text("\n".join(sorted(excluded)) + "\n")

    twins = [f"{row[1]} {row[2]}" for row in scan if row[0] == "twin"]
    gates = [row[1] for row in scan if row[0] == "gate"]
    lines = [
        f"# Generated by flow/make_tech.py from {platform}",
        f"set tech_dir [file dirname [file normalize [info script]]]",
        f"set vt_flavours {tcl_list(args.vt)}",
        f"set site asap7sc7p5t",
        "",
        "# Physical views",
        f"set tech_lef $tech_dir/lef/{tech_lef.name}",
        "set cell_lefs " + tcl_paths(f"$tech_dir/lef/{path.name}" for path in cell_lefs),
        "set macro_lefs " + tcl_paths(f"$tech_dir/lef/{path.name}" for path in macro_lefs),
        "set macro_masters " + tcl_list(args.macros),
        "",
        "# Timing views by corner",
    ]
    for corner in CORNERS:
        names = [f"$tech_dir/lib/{corner}/{path.name}" for path in libs[corner]]
        lines.append(f"set libs({corner}) " + tcl_paths(names))
    for corner in CORNERS:
        names = [f"$tech_dir/lib/{corner}/{macro}.lib" for macro in args.macros]
        lines.append(f"set macro_libs({corner}) " + tcl_paths(names))
    mapping = [path for path in libs["slow"] if f"_{VT_NAMES[args.vt[0]]}_" in path.name]
    lines.append("set map_libs " + tcl_paths(f"$tech_dir/lib/slow/{path.name}" for path in mapping))
    lines.append("set map_flop_lib " + next(f"$tech_dir/lib/slow/{path.name}" for path in mapping if "_SEQ_" in path.name))
    lines += [
        "",
        "# Cell roles",
        "set dont_use " + tcl_list(sorted(excluded)),
        "set clock_buffers " + tcl_list(clock_tree),
        "set hold_buffers " + tcl_list(hold_fix),
        "set tie_high " + tcl_list(next(row for row in tie if row[0].startswith("TIEHI"))),
        "set tie_low " + tcl_list(next(row for row in tie if row[0].startswith("TIELO"))),
        "set tap_cell " + tap[0],
        "set decap_cells " + tcl_list(row[1] for row in physical if row[0] == "decap"),
        "set filler_cells " + tcl_list(row[1] for row in physical if row[0] == "filler"),
        "set scan_twins " + tcl_list(twins),
        "set clock_gate_cell " + gates[0],
        "",
        "# Layers",
        "set signal_layers M2-M7",
        "set clock_layers M4-M7",
        "set pin_layer_horizontal M4",
        "set pin_layer_vertical M5",
        "set rc_script $tech_dir/rc.tcl",
        "set tracks_script $tech_dir/make_tracks.tcl",
        "set suppress_script $tech_dir/suppress.tcl",
    ]
    (out / "setup.tcl").write_text("\n".join(lines) + "\n")

    counts = ", ".join(f"{corner} {len(paths)}" for corner, paths in libs.items())
    print(f"make_tech: {len(known)} cells, {len(excluded)} marked dont_use, libraries {counts}")
    print(f"make_tech: wrote {out}/setup.tcl")


if __name__ == "__main__":
    main()
