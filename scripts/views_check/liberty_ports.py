#!/usr/bin/env python3
"""Port figures of the Liberty model by port group"""
import argparse
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")

# Port groups in the order of the integration guide, each with a name pattern
GROUPS = [
    ("AXI read address", r"m_axi_ar.*"),
    ("AXI read data", r"m_axi_r.*"),
    ("AXI write address", r"m_axi_aw.*"),
    ("AXI write data", r"m_axi_w.*"),
    ("AXI write response", r"m_axi_b.*"),
    ("AHB-Lite", r"ahb_.*"),
    ("irq", r"irq"),
    ("hresetn", r"hresetn"),
    ("rst_n", r"rst_n"),
    ("scan chains 0 to 6", r"scan_(in|out)\[[0-6]\]"),
    ("scan chain 7", r"scan_(in|out)\[7\]"),
    ("scan_en, scan_mode", r"scan_en|scan_mode"),
]
CLOCKS = ("clk", "hclk")
SUPPLIES = ("VDD", "VSS")


class Group:
    def __init__(self, kind, name, parent):
        self.kind = kind
        self.name = name
        self.parent = parent
        self.attributes = {}
        self.children = []


def fail(message):
    print("FAIL liberty-ports: %s" % message)
    sys.exit(1)


def parse(path):
    """Read the subset of Liberty that write_timing_model writes, one statement a line"""
    opening = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
    complex_attribute = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
    simple_attribute = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
    root = Group("file", path, None)
    group = root
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if text == "}":
                if group.parent is None:
                    fail("%s:%d: closing brace without a group" % (path, number))
                group = group.parent
                continue
            match = opening.match(text)
            if match:
                child = Group(match.group(1), match.group(2), group)
                group.children.append(child)
                group = child
                continue
            match = complex_attribute.match(text) or simple_attribute.match(text)
            if match:
                group.attributes[match.group(1)] = match.group(2).strip().strip('"')
                continue
            fail("%s:%d: unparsed line: %s" % (path, number, text))
    if group is not root:
        fail("%s: group %s %s is not closed" % (path, group.kind, group.name))
    return root


def numbers(text):
    return [float(value) for value in text.strip('"').replace('"', "").split(",")]


def at_load(table, load):
    """Delay of a one-dimensional load table at the given load, linear between points"""
    if "values" not in table.attributes:
        fail("a %s table has no values" % table.kind)
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        if len(values) != 1:
            fail("a %s table has %d values and no index" % (table.kind, len(values)))
        return values[0]
    index = numbers(table.attributes["index_1"])
    if len(index) != len(values) or not index[0] <= load <= index[-1]:
        fail("a %s table does not cover %.2f fF" % (table.kind, load))
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low <= load <= high:
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    fail("a %s table does not cover %.2f fF" % (table.kind, load))


def pins_of(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        yield from pins_of(child)


def group_of(pin):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, pin):
            return name
    return None


def read_corner(path, load):
    library = parse(path)
    cells = [child for library_group in library.children for child in library_group.children if child.kind == "cell"]
    if len(cells) != 1:
        fail("%s holds %d cells, not one" % (path, len(cells)))
    figures = {name: {"inputs": 0, "outputs": 0, "untimed": 0, "clocks": set(), "setup": None, "hold": None,
                      "capacitance": 0.0, "fastest": None, "slowest": None} for name, _ in GROUPS}
    trees = {}
    supplies = []
    pg_pins = ["%s %s" % (child.name, child.attributes.get("pg_type", "without pg_type"))
               for child in cells[0].children if child.kind == "pg_pin"]
    limits = {"max_transition": [], "max_capacitance": []}
    for pin in pins_of(cells[0]):
        for key in limits:
            if key in pin.attributes:
                limits[key].append(float(pin.attributes[key]))
        direction = pin.attributes.get("direction")
        arcs = [child for child in pin.children if child.kind == "timing"]
        if pin.name in SUPPLIES:
            supplies.append(pin.name)
            continue
        if pin.name in CLOCKS:
            for arc in arcs:
                kind = arc.attributes.get("timing_type", "")
                delays = [at_load(table, load) for table in arc.children if table.kind in ("cell_rise", "cell_fall")]
                if not delays:
                    fail("%s: clock %s has a %s arc without delays" % (path, pin.name, kind))
                trees.setdefault(pin.name, {})[kind] = (min(delays), max(delays))
            continue
        name = group_of(pin.name)
        if name is None:
            fail("%s: pin %s is in no port group" % (path, pin.name))
        entry = figures[name]
        if direction == "input":
            entry["inputs"] += 1
            entry["capacitance"] = max(entry["capacitance"], float(pin.attributes.get("capacitance", "0")))
        elif direction == "output":
            entry["outputs"] += 1
        else:
            fail("%s: pin %s has direction %s" % (path, pin.name, direction))
        if not arcs:
            entry["untimed"] += 1
            continue
        for arc in arcs:
            kind = arc.attributes.get("timing_type")
            entry["clocks"].add(arc.attributes.get("related_pin", "?"))
            tables = [table for table in arc.children if table.kind in
                      ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                fail("%s: pin %s has a %s arc without tables" % (path, pin.name, kind))
            values = [at_load(table, load) for table in tables]
            if kind in ("setup_rising", "hold_rising"):
                side = "setup" if kind == "setup_rising" else "hold"
                if entry[side] is None or max(values) > entry[side][0]:
                    entry[side] = (max(values), pin.name)
            elif kind == "rising_edge":
                if entry["fastest"] is None or min(values) < entry["fastest"][0]:
                    entry["fastest"] = (min(values), pin.name)
                if entry["slowest"] is None or max(values) > entry["slowest"][0]:
                    entry["slowest"] = (max(values), pin.name)
            else:
                fail("%s: pin %s has an arc of type %s" % (path, pin.name, kind))
    for clock in CLOCKS:
        if clock not in trees:
            fail("%s: clock %s has no clock tree arcs" % (path, clock))
    return figures, trees, supplies, pg_pins, limits


def cell(value):
    return "%.1f" % value[0] if value else "-"


def span(entry):
    if not entry["fastest"]:
        return "-"
    return "%.1f to %.1f" % (entry["fastest"][0], entry["slowest"][0])


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % value for value in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/mipgen/views", help="folder with mipgen_slow.lib, _typical.lib and _fast.lib")
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF for the clock-to-output delay")
    parser.add_argument("--rst", action="store_true", help="also print the tables as reStructuredText")
    args = parser.parse_args()

    results = {}
    for corner in CORNERS:
        path = os.path.join(args.views, "mipgen_%s.lib" % corner)
        if not os.path.exists(path):
            fail("%s is missing" % path)
        print("liberty-ports: reading %s" % path)
        figures, trees, supplies, pg_pins, limits = read_corner(path, args.load)
        results[corner] = figures
        for clock in CLOCKS:
            early = trees[clock].get("min_clock_tree_path")
            late = trees[clock].get("max_clock_tree_path")
            if not early or not late:
                fail("%s: clock %s lacks a min or max clock tree arc" % (path, clock))
            print("liberty-ports: %s clock tree of %s %.1f to %.1f ps early, %.1f to %.1f ps late" % (corner, clock, *early, *late))
        if supplies:
            print("liberty-ports: %s lists %s as signal pins" % (corner, " and ".join(supplies)))
        print("liberty-ports: %s supplies: %s" % (corner, ", ".join(pg_pins) or "no pg_pin"))
        for key, unit in (("max_transition", "ps"), ("max_capacitance", "fF")):
            values = limits[key]
            if values:
                print("liberty-ports: %s %s %.2f to %.2f %s on %d pins" % (corner, key, min(values), max(values), unit, len(values)))
            else:
                print("liberty-ports: %s has no %s" % (corner, key))

        # Print one corner's table with its worst pins
        print("liberty-ports: %s corner, clock to output at %.1f fF, figures in ps" % (corner, args.load))
        print("liberty-ports: %-20s %-5s %4s %4s %6s %7s %8s %8s %16s  %s" % (
            "group", "clock", "in", "out", "no arc", "in fF", "setup", "hold", "clock to output", "worst pins"))
        for name, _ in GROUPS:
            entry = figures[name]
            if entry["inputs"] + entry["outputs"] == 0:
                fail("%s: group %s has no pin" % (path, name))
            clocks = ",".join(sorted(entry["clocks"])) or "-"
            worst = [value[1] for value in (entry["setup"], entry["hold"], entry["slowest"]) if value]
            capacitance = "%.2f" % entry["capacitance"] if entry["inputs"] else "-"
            print("liberty-ports: %-20s %-5s %4d %4d %6d %7s %8s %8s %16s  %s" % (
                name, clocks, entry["inputs"], entry["outputs"], entry["untimed"], capacitance,
                cell(entry["setup"]), cell(entry["hold"]), span(entry), " ".join(sorted(set(worst)))))

    if args.rst:
        header = ["Group"] + ["Setup %s" % corner for corner in CORNERS] + ["Hold %s" % corner for corner in CORNERS]
        rows = []
        for name, _ in GROUPS:
            if any(results[corner][name]["setup"] or results[corner][name]["hold"] for corner in CORNERS):
                rows.append([name] + [cell(results[corner][name]["setup"]) for corner in CORNERS]
                            + [cell(results[corner][name]["hold"]) for corner in CORNERS])
        print()
        print(list_table(header, rows))
        header = ["Group"] + ["%s" % corner for corner in CORNERS]
        rows = [[name] + [span(results[corner][name]) for corner in CORNERS]
                for name, _ in GROUPS if any(results[corner][name]["fastest"] for corner in CORNERS)]
        print()
        print(list_table(header, rows))
        print()
    print("liberty-ports: done, %d corners" % len(CORNERS))


if __name__ == "__main__":
    main()
