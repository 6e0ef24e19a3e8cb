#!/usr/bin/env python3
# ===========================================================================
# pin_compare.py  Pin comparison between the two top outlines
# ===========================================================================
"""Usage: pin_compare.py REVISION_A.def REVISION_B.def

North, west and east pins must keep their coordinates and layers, south pins
their order and x positions, and every west pin of revision B must lie above
the southern fifth of its west edge."""

import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S | re.M)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL {path}: no PINS section")
    pins = {}
    for name, body in PIN.findall(section.group(1)):
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        placed = PLACED.search(body)
        layer = LAYER.search(body)
        if not placed or not layer:
            raise SystemExit(f"FAIL {path}: pin {name} is not placed")
        pins[name] = (int(placed.group(1)), int(placed.group(2)), layer.group(1))
    if not pins:
        raise SystemExit(f"FAIL {path}: no signal pins")
    return units, die, pins


def edge(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    units, die_a, pins_a = read_def(sys.argv[1])
    _, die_b, pins_b = read_def(sys.argv[2])
    misses = []

    # Same pins
    for name in sorted(set(pins_a) ^ set(pins_b)):
        misses.append(f"pin {name} is in only one revision")

    # North, west and east pins unchanged
    south_a, south_b = [], []
    counts = {side: [0, 0] for side in ("north", "west", "east")}
    for name in sorted(set(pins_a) & set(pins_b)):
        side = edge(die_a, pins_a[name][0], pins_a[name][1])
        if side == "south":
            south_a.append((pins_a[name][0], name))
            south_b.append((pins_b[name][0], name))
            if edge(die_b, pins_b[name][0], pins_b[name][1]) != "south":
                misses.append(f"south pin {name} left the south edge")
            continue
        counts[side][0] += 1
        if pins_a[name] == pins_b[name]:
            counts[side][1] += 1
        else:
            misses.append(f"{side} pin {name} moved from {pins_a[name]} to {pins_b[name]}")

    # South pins keep their order and x positions
    order_kept = [name for _, name in sorted(south_a)] == [name for _, name in sorted(south_b)]
    if not order_kept:
        misses.append("south pins changed their order")
    moved = [name for (xa, name), (xb, _) in zip(south_a, south_b) if xa != xb]
    if moved:
        misses.append(f"{len(moved)} south pins changed their x position ({', '.join(moved[:5])})")

    # West pins above the southern fifth of revision B
    floor = die_b[1] + 0.2 * (die_b[3] - die_b[1])
    low = [name for name, (x, y, _) in pins_b.items() if edge(die_b, x, y) == "west" and y < floor]
    if low:
        misses.append(f"{len(low)} west pins below the southern fifth of revision B ({', '.join(sorted(low)[:5])})")

    print(f"FIGURE pins_compared {len(set(pins_a) & set(pins_b))}")
    for side, (total, unchanged) in counts.items():
        print(f"FIGURE {side}_pins {total} unchanged {unchanged}")
    print(f"FIGURE south_pins {len(south_a)} same_x {len(south_a) - len(moved)} order {'kept' if order_kept else 'changed'}")
    print(f"FIGURE west_floor_b_um {floor / units:.3f}")
    for miss in misses:
        print(f"VIOLATION {miss}")
    print("FAIL" if misses else "PASS")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
