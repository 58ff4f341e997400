#!/usr/bin/env python3
"""Damaged copies of hand-off views"""
import argparse
import re
import sys


def pin_block(text, name):
    match = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(name), re.escape(name)), text, re.S)
    if not match:
        sys.exit("damage: no PIN %s" % name)
    return match


def move_pin(text, name, edge):
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
    match = pin_block(text, name)

    def moved(rect):
        x0, y0, x1, y1 = map(float, rect.groups())
        if edge == "south":
            y0, y1 = 0.0, y1 - y0
        elif edge == "east":
            x0, x1 = width - (x1 - x0), width
        return "RECT  %g %g %g %g ;" % (x0, y0, x1, y1)

    block = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", moved, match.group(0))
    return text[:match.start()] + block + text[match.end():]


def grow(text, step):
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = map(float, match.groups())
    return text[:match.start()] + "SIZE %g BY %g ;" % (width, height + step) + text[match.end():]


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("damage: unbalanced group")


def drop_arcs(text, name):
    start = text.find('pin("%s")' % name)
    if start < 0:
        sys.exit("damage: no pin(%s)" % name)
    end = group_end(text, start)
    block = text[start:end]
    count = 0
    while True:
        index = block.find("timing()")
        if index < 0:
            break
        close = group_end(block, index)
        block = block[:index] + block[close:]
        count += 1
    if not count:
        sys.exit("damage: pin %s has no timing groups" % name)
    return text[:start] + block + text[end:], count


def signal_supplies(text):
    count = 0
    while True:
        match = re.search(r'pg_pin\("(\w+)"\) \{', text)
        if not match:
            break
        end = group_end(text, match.start())
        text = text[:match.start()] + 'pin("%s") {\n      direction : input;\n      capacitance : 0.0000;\n    }' % match.group(1) + text[end:]
        count += 1
    if not count:
        sys.exit("damage: no pg_pin groups")
    return text, count


def pin_limit(text, name, value=None):
    start = text.find('pin("%s")' % name)
    if start < 0:
        sys.exit("damage: no pin(%s)" % name)
    end = group_end(text, start)
    if value is None:
        block, count = re.subn(r"\n\s*max_(transition|capacitance) : [^;]*;", "", text[start:end])
    else:
        block, count = re.subn(r"(max_(transition|capacitance)) : [^;]*;", r"\1 : %g;" % value, text[start:end])
    if not count:
        sys.exit("damage: pin %s has no limit" % name)
    return text[:start] + block + text[end:]


def drop_port(text, name):
    text, count = re.subn(r"\n\s*(input|output) %s;" % re.escape(name), "", text, count=1)
    if not count:
        sys.exit("damage: no port declaration of %s" % name)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["move-pin", "grow", "drop-arcs", "signal-supplies", "drop-limit", "set-limit", "drop-port", "bad-line"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin")
    parser.add_argument("--edge", choices=["south", "east"])
    parser.add_argument("--step", type=float, default=0.27)
    parser.add_argument("--value", type=float, help="the limit that set-limit writes")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()

    # Make the one change asked for
    if args.kind == "move-pin":
        text = move_pin(text, args.pin, args.edge)
        print("damage: moved %s to the %s edge" % (args.pin, args.edge))
    elif args.kind == "grow":
        text = grow(text, args.step)
        print("damage: made the abstract %g um taller" % args.step)
    elif args.kind == "drop-arcs":
        text, count = drop_arcs(text, args.pin)
        print("damage: removed %d timing groups of %s" % (count, args.pin))
    elif args.kind == "signal-supplies":
        text, count = signal_supplies(text)
        print("damage: turned %d pg_pin groups into signal inputs, as write_timing_model lists the supplies" % count)
    elif args.kind == "drop-limit":
        text = pin_limit(text, args.pin)
        print("damage: removed the limit of pin %s" % args.pin)
    elif args.kind == "set-limit":
        text = pin_limit(text, args.pin, args.value)
        print("damage: set the limit of pin %s to %g" % (args.pin, args.value))
    elif args.kind == "drop-port":
        text = drop_port(text, args.pin)
        print("damage: removed the declaration of port %s" % args.pin)
    else:
        text += '\n[[timing.port]]\nname = "scan_*"\ninput_ns = { min = 0.0, max = 0.4 }\n'
        print("damage: added a port budget as an inline table, which the limits reader does not know")

    with open(args.target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
