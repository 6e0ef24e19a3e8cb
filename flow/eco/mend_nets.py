#!/usr/bin/env python3
# ===========================================================================
# mend_nets.py  Nets that the route mend stage takes up again
# ===========================================================================
"""Usage: mend_nets.py RADIUS_UM ROUTER_REPORT ROUTED.def > NETS

Lists every signal net named in a violation of the router's report, and
every net with a wire, a patch or a via within RADIUS_UM of a violation's
box on any layer. The report lists each violation as a 'violation type:'
line followed by its 'srcs:' line and its 'bbox = (x1, y1) - (x2, y2) on
Layer L' line. A report or DEF that this script cannot read, or a report
with no violation, ends with exit 1, since the stage would then have
nothing to mend."""

import re
import sys

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
SRC = re.compile(r"net:(\S+)")
POINT = re.compile(r"(M\d+|V\d+)\s*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)(?:\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\))?")


def fail(message):
    print(f"mend_nets: {message}", file=sys.stderr)
    sys.exit(1)


def violations(path):
    text = open(path).read()
    entries = text.split("violation type:")[1:]
    if not entries:
        fail(f"no violation in {path}")
    boxes, nets = [], set()
    for entry in entries:
        match = BOX.search(entry)
        if not match:
            fail(f"a violation without a box in {path}")
        boxes.append(tuple(float(v) for v in match.groups()))
        srcs = [line for line in entry.splitlines() if line.strip().startswith("srcs:")]
        for line in srcs:
            nets.update(SRC.findall(line))
    return boxes, nets


def near_nets(path, boxes, radius):
    grown = [(a - radius, b - radius, c + radius, d + radius) for a, b, c, d in boxes]
    units = None
    found = set()
    in_nets = False
    net = None
    ended = False
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            ended = True
            break
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
            continue
        if units is None:
            fail(f"no UNITS line ahead of the nets in {path}")
        for match in POINT.finditer(text):
            x1 = int(match.group(2)) / units
            y1 = int(match.group(3)) / units
            x2 = x1 if match.group(4) in (None, "*") else int(match.group(4)) / units
            y2 = y1 if match.group(5) in (None, "*") else int(match.group(5)) / units
            lx, hx = min(x1, x2), max(x1, x2)
            ly, hy = min(y1, y2), max(y1, y2)
            for a, b, c, d in grown:
                if hx >= a and lx <= c and hy >= b and ly <= d:
                    found.add(net)
                    break
    if not ended:
        fail(f"no END NETS in {path}")
    return found


def main():
    if len(sys.argv) != 4:
        fail(__doc__)
    radius = float(sys.argv[1])
    boxes, nets = violations(sys.argv[2])
    nets |= near_nets(sys.argv[3], boxes, radius)
    print(f"mend_nets: {len(boxes)} violations, {len(nets)} nets within {radius} um", file=sys.stderr)
    for name in sorted(nets):
        print(name)


if __name__ == "__main__":
    main()
