#!/usr/bin/env python3
# ===========================================================================
# outline_lef.py  Abstract moved onto the die outline
# ===========================================================================
"""Usage: outline_lef.py ABSTRACT.lef FINAL.def OUTPUT.lef

The abstract is written with its origin at the layout's (0, 0) and its
size up to the die's upper corner, so revision B, whose die starts 5.67 um
above that point, came out as tall as revision A with the strip inside it.
Its shapes are moved so that the die's lower left corner is the origin,
clipped to the die, and the GDS cell is placed by its offset in FOREIGN."""

import re
import sys
from pathlib import Path

DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
RECT = re.compile(r"^(\s*RECT\s+(?:MASK\s+\d+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def read_die(path):
    # The header ends well before the first component
    with open(path) as file:
        head = file.read(200000)
    units = int(UNITS.search(head).group(1))
    match = DIEAREA.search(head)
    if not match:
        raise SystemExit(f"FAIL {path}: no DIEAREA")
    return [int(value) / units for value in match.groups()]


def number(value):
    return f"{round(value, 4) + 0.0:g}"


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    x1, y1, x2, y2 = read_die(sys.argv[2])
    width, height = x2 - x1, y2 - y1
    lines = []
    seen = {"SIZE": 0, "FOREIGN": 0}
    for line in Path(sys.argv[1]).read_text().splitlines():
        words = line.split()
        if words[:1] == ["SIZE"]:
            line = f"  SIZE {number(width)} BY {number(height)} ;"
            seen["SIZE"] += 1
        elif words[:1] == ["FOREIGN"]:
            line = f"  FOREIGN {words[1]} {number(-x1)} {number(-y1)} ;"
            seen["FOREIGN"] += 1
        elif words[:1] == ["POLYGON"]:
            raise SystemExit(f"FAIL {sys.argv[1]}: polygons are not moved")
        elif words[:1] == ["RECT"]:
            match = RECT.match(line)
            if not match:
                raise SystemExit(f"FAIL {sys.argv[1]}: unread rectangle: {line.strip()}")
            left, bottom, right, top = (float(value) for value in match.group(2, 3, 4, 5))
            left, right = max(left - x1, 0.0), min(right - x1, width)
            bottom, top = max(bottom - y1, 0.0), min(top - y1, height)
            if left >= right or bottom >= top:
                raise SystemExit(f"FAIL {sys.argv[1]}: shape outside the die: {line.strip()}")
            line = f"{match.group(1)}{number(left)} {number(bottom)} {number(right)} {number(top)}{match.group(6)}"
        lines.append(line)
    if seen != {"SIZE": 1, "FOREIGN": 1}:
        raise SystemExit(f"FAIL {sys.argv[1]}: expected one SIZE and one FOREIGN, found {seen}")
    Path(sys.argv[3]).write_text("\n".join(lines) + "\n")
    print(f"FIGURE outline_um {number(width)} x {number(height)}")
    print(f"FIGURE foreign_offset_um {number(-x1)} {number(-y1)}")


if __name__ == "__main__":
    main()
