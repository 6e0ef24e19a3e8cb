#!/usr/bin/env python3
# ===========================================================================
# trim_plant.py  Partition view with a planted insertion delay
# ===========================================================================
"""Usage: trim_plant.py VIEW.lib SHIFT_PS OUT.lib

Copies a timing view with the first entry of its rising max_clock_tree_path
arc moved by SHIFT_PS, the entry that the clock balance reads."""

import re
import sys

ARC = re.compile(r'(timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{[^}]*?values\(")([-0-9.]+)')


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, shift, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(source) as handle:
        text = handle.read()
    match = ARC.search(text)
    if not match:
        sys.exit(f"trim_plant: {source} has no max_clock_tree_path arc")
    value = float(match.group(2)) + shift
    text = text[:match.start(2)] + f"{value:.2f}" + text[match.end(2):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"trim_plant: insertion {match.group(2)} ps planted as {value:.2f} ps in {target}")


if __name__ == "__main__":
    main()
