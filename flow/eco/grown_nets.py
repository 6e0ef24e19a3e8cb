#!/usr/bin/env python3
# ===========================================================================
# grown_nets.py  Nets that a reroute made longer
# ===========================================================================
"""Usage: grown_nets.py GROWTH_UM NETS BEFORE.def AFTER.def > GROWN

For each net of the list NETS (one name a line) whose routed wire in
AFTER.def is longer by more than GROWTH_UM than in BEFORE.def, writes its
name and its length before and after, in um. Wire length is the sum of the
routed segments' lengths on every layer. A DEF without NETS and END NETS,
or a net that is in one DEF's nets and not the other's, ends with exit
1. Names of the list that neither DEF routes (supply nets) are passed by."""

import re
import sys

SEGMENT = re.compile(r"(M\d+)\s*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)")


def fail(message):
    print(f"grown_nets: {message}", file=sys.stderr)
    sys.exit(1)


def lengths(path, names):
    found, units, in_nets, ended, net = {}, None, False, False, None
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
            if net in names:
                found.setdefault(net, 0.0)
            continue
        if net not in names:
            continue
        for match in SEGMENT.finditer(text):
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            found[net] += (abs(x2 - x1) + abs(y2 - y1)) / units
    if not ended or units is None:
        fail(f"{path} has no UNITS, NETS or END NETS")
    return found


def main():
    if len(sys.argv) != 5:
        fail(__doc__)
    growth = float(sys.argv[1])
    names = {line.strip() for line in open(sys.argv[2]) if line.strip()}
    before = lengths(sys.argv[3], names)
    after = lengths(sys.argv[4], names)
    # Supply nets stand among the special nets, in neither list of wires
    if set(before) != set(after):
        odd = sorted(set(before) ^ set(after))
        fail(f"{len(odd)} nets are routed in one DEF only, such as {odd[0]}")
    names = set(before)
    grown = sorted(n for n in names if after[n] - before[n] > growth)
    print(f"grown_nets: {len(grown)} of {len(names)} nets longer by more than {growth} um", file=sys.stderr)
    for name in grown:
        print(f"{name} {before[name]:.3f} {after[name]:.3f}")


if __name__ == "__main__":
    main()
