#!/usr/bin/env python3
# ===========================================================================
# pin_faults.py  Bad revision B layouts for the pin comparison
# ===========================================================================
"""Usage: pin_faults.py REVISION_B.def OUTPUT_DIR

Writes one DEF per fault, and beside it the violation that it must cause."""

import re
import sys
from pathlib import Path

PLACED = r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))"


def shift(text, pin, dx, dy):
    pattern = re.compile(rf"(^\s*-\s+{re.escape(pin)}\s+\+\s+NET.*?){PLACED}", re.S | re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"pin {pin} not found")
    x = int(match.group(3)) + dx
    y = int(match.group(5)) + dy
    return text[:match.start(3)] + str(x) + match.group(4) + str(y) + text[match.end(5):]


def position(text, pin):
    pattern = re.compile(rf"^\s*-\s+{re.escape(pin)}\s+\+\s+NET.*?{PLACED}", re.S | re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"pin {pin} not found")
    return int(match.group(2)), int(match.group(4))


def swap_x(text, first, second):
    first_x, _ = position(text, first)
    second_x, _ = position(text, second)
    text = shift(text, first, second_x - first_x, 0)
    return shift(text, second, first_x - second_x, 0)


def main():
    source, output = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    output.mkdir(parents=True, exist_ok=True)
    faults = {
        "north_pin_moved":    (lambda t: shift(t, r"lnk_data[100]", 1728, 0), "north pin lnk_data[100] moved"),
        "south_pin_moved":    (lambda t: shift(t, r"drn_data[5]", 3456, 0), "south pins changed their x position"),
        "south_pins_swapped": (lambda t: swap_x(t, r"drn_data[0]", r"drn_data[1]"), "south pins changed their order"),
        "west_pin_moved":     (lambda t: shift(t, r"s_axi_awvalid", 0, 192), "west pin s_axi_awvalid moved"),
        "west_pin_low":       (lambda t: shift(t, r"s_axi_awvalid", 0, -60000), "west pins below the southern fifth"),
    }
    for name, (change, expected) in faults.items():
        (output / f"{name}.def").write_text(change(text))
        (output / f"{name}.expect").write_text(expected + "\n")
        print(output / f"{name}.def")


if __name__ == "__main__":
    main()
