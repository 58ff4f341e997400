#!/usr/bin/env python3
"""Supplies and port limits for the block's timing model"""
import argparse
import os
import re
import sys
import tomllib

OPENING = re.compile(r'^(\s*)(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')


def fail(message):
    print("views-liberty: FAIL %s" % message)
    sys.exit(1)


def read_ports(path):
    supplies = {}
    ports = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) == 2 and fields[1] in ("power", "ground"):
                supplies[fields[0]] = fields[1]
            elif len(fields) == 3 and fields[1] == "input":
                ports[fields[0]] = ("input", float(fields[2]))
            elif len(fields) == 2 and fields[1] == "output":
                ports[fields[0]] = ("output", None)
            else:
                fail("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if list(supplies.values()).count("power") != 1 or list(supplies.values()).count("ground") != 1:
        fail("%s names supplies %s, not one power and one ground net" % (path, supplies))
    return supplies, ports


# Take the output load from the limits file, the port table of every port
def port_load(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    loads = [entry["load_ff"] for entry in limits.get("timing", {}).get("port", [])
             if entry.get("name") == "*" and "load_ff" in entry]
    if len(loads) != 1:
        fail("%s gives %d loads for every port (timing.port \"*\", load_ff), not one" % (path, len(loads)))
    return float(loads[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty model as write_timing_model wrote it")
    parser.add_argument("--ports", required=True, help="supply and port table of the views session")
    parser.add_argument("--limits", required=True, help="limits file with the load on every port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    supplies, ports = read_ports(args.ports)
    load = port_load(args.limits)
    power = [name for name, kind in supplies.items() if kind == "power"][0]
    ground = [name for name, kind in supplies.items() if kind == "ground"][0]
    print("views-liberty: %s, supplies %s and %s, %d signal ports, %g fF on every output from %s" % (
        args.model, power, ground, len(ports), load, args.limits))
    with open(args.model) as stream:
        lines = stream.read().split("\n")

    out = []
    stack = []
    seen = set()
    limited = set()
    capacitances = []
    replaced = []
    skip_depth = None
    pin_name = None
    voltage_maps = 0
    cells = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        match = OPENING.match(line)

        # Drop the supplies that the writer lists as signal pins
        if skip_depth is not None:
            if match:
                stack.append(match.group(2))
            elif text == "}":
                stack.pop()
                if len(stack) < skip_depth:
                    skip_depth = None
            continue
        if match:
            indent, kind, name = match.groups()
            stack.append(kind)
            if kind == "pin" and name in supplies:
                replaced.append(name)
                skip_depth = len(stack)
                continue
            out.append(line)
            if kind == "cell":
                cells += 1
                for supply, pg_type in ((power, "primary_power"), (ground, "primary_ground")):
                    out.extend([
                        '%s  pg_pin("%s") {' % (indent, supply),
                        "%s    pg_type : %s;" % (indent, pg_type),
                        '%s    voltage_name : "%s";' % (indent, supply),
                        "%s  }" % indent])
            if kind == "pin":
                if name not in ports:
                    fail("%s:%d: pin %s is not a port of the block" % (args.model, number, name))
                if name in seen:
                    fail("%s:%d: pin %s appears twice" % (args.model, number, name))
                seen.add(name)
                pin_name = name
            continue
        if text == "}":
            if not stack:
                fail("%s:%d: closing brace without a group" % (args.model, number))
            if stack.pop() == "pin":
                pin_name = None
            out.append(line)
            continue

        # Name the generator, and map the supplies at the library's own voltage
        if len(stack) == 1 and re.match(r"^comment\s*:", text):
            line = '%scomment : "write_timing_model, with supplies and port limits added by flow/views_liberty.py";' % (
                line[:len(line) - len(line.lstrip())])
        if len(stack) == 1 and text.startswith("voltage_map"):
            fail("%s:%d: the model maps its own voltages already" % (args.model, number))
        out.append(line)
        voltage = re.match(r"^nom_voltage\s*:\s*([0-9.]+)\s*;$", text)
        if len(stack) == 1 and voltage:
            indent = line[:len(line) - len(line.lstrip())]
            out.append("%svoltage_map (%s, %s);" % (indent, power, voltage.group(1)))
            out.append("%svoltage_map (%s, 0);" % (indent, ground))
            voltage_maps += 1

        # Give each signal pin its supplies and its limit after its direction
        if pin_name and stack and stack[-1] == "pin":
            if re.match(r"^(max_transition|max_capacitance|related_power_pin|related_ground_pin)\s*:", text):
                fail("%s:%d: pin %s carries %s already" % (args.model, number, pin_name, text))
            direction = re.match(r"^direction\s*:\s*(\w+)\s*;$", text)
            if direction:
                wanted, slew = ports[pin_name]
                if direction.group(1) != wanted:
                    fail("%s:%d: pin %s is %s in the model but %s in the layout" % (
                        args.model, number, pin_name, direction.group(1), wanted))
                indent = line[:len(line) - len(line.lstrip())]
                out.append('%srelated_power_pin : "%s";' % (indent, power))
                out.append('%srelated_ground_pin : "%s";' % (indent, ground))
                if wanted == "input":
                    out.append("%smax_transition : %.4f;" % (indent, slew))
                    limited.add(pin_name)

            # OpenSTA counts an output's own capacitance into its load, so the
            # limit is that capacitance and the limits file's load together.
            capacitance = re.match(r"^capacitance\s*:\s*([0-9.]+)\s*;$", text)
            if capacitance and ports[pin_name][0] == "output":
                indent = line[:len(line) - len(line.lstrip())]
                out.append("%smax_capacitance : %.4f;" % (indent, float(capacitance.group(1)) + load))
                limited.add(pin_name)
                capacitances.append(float(capacitance.group(1)) + load)

    # Stop on anything left unmatched
    if stack:
        fail("%s: group %s is not closed" % (args.model, stack[-1]))
    if cells != 1:
        fail("%s holds %d cells, not one" % (args.model, cells))
    if voltage_maps != 1:
        fail("%s has no library nom_voltage to map %s to" % (args.model, power))
    missing = sorted(set(ports) - seen)
    if missing:
        fail("%s lacks %d ports of the block, %s first" % (args.model, len(missing), missing[0]))
    unlimited = sorted(seen - limited)
    if unlimited:
        fail("%s gives %d pins no direction or no output capacitance, %s first" % (args.model, len(unlimited), unlimited[0]))

    inputs = [ports[name][1] for name in ports if ports[name][0] == "input"]
    temporary = args.out + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(out))
    os.replace(temporary, args.out)
    print("views-liberty: %s and %s as pg_pin, %s" % (
        power, ground, "replacing the writer's signal pins" if replaced else "the writer had listed neither"))
    print("views-liberty: max_transition on %d inputs, %.2f to %.2f ps" % (len(inputs), min(inputs), max(inputs)))
    print("views-liberty: max_capacitance on %d outputs, %.2f to %.2f fF, each its own capacitance and %g fF" % (
        len(capacitances), min(capacitances), max(capacitances), load))
    print("views-liberty: wrote %s" % args.out)


if __name__ == "__main__":
    main()
