#!/usr/bin/env python3
# ===========================================================================
# open_violations.py  Floorplan check result against the open list
# ===========================================================================
"""Usage: open_violations.py PENDING PREFIX LOG

A violation passes only when it gives its figure, as
"[figure KEY VALUE below|above]" at the end of its line, and the open list
has a row PREFIX_KEY whose figure (the first number of its text) the value
does not pass on that side, beyond the rounding of the row's figure. Any
other violation fails, as does a run that did not end with PASS or FAIL, a
FAIL without a violation, and a figure that does not parse."""

import re
import sys
from pathlib import Path

NUMBER = re.compile(r"(?<![\w.])(-?\d[\d,]*(?:\.(\d+))?)")
FIGURE = re.compile(r"\s\[figure (\S+) (\S+) (\S+)\]$")


def open_rows(pending):
    rows = {}
    for line in Path(pending).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            fields = line.split(None, 1)
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def row_figure(text):
    """The row's figure, the first number of its text, and half a unit of
    its last digit."""
    match = NUMBER.search(text)
    if not match:
        return None, None
    decimals = len(match.group(2) or "")
    return float(match.group(1).replace(",", "")), 0.5 * 10 ** -decimals


def judge(rows, prefix, text):
    """Returns the verdict of one violation: (passes, explanation)."""
    tag = FIGURE.search(text)
    if not tag:
        return False, "gives no figure, so no open row can hold it"
    key, value, side = tag.groups()
    try:
        value = float(value)
    except ValueError:
        return False, f"figure '{tag.group(2)}' is not a number"
    if side not in ("below", "above"):
        return False, f"side '{side}' is neither below nor above"
    name = f"{prefix}_{key}"
    if name not in rows:
        return False, f"no open row {name}"
    figure, rounding = row_figure(rows[name])
    if figure is None:
        return False, f"open row {name} gives no figure"
    beyond = value < figure - rounding if side == "below" else value > figure + rounding
    if beyond:
        return False, f"{value:g} {side} the range, beyond its open row {name}'s {figure:g}"
    return True, f"{value:g} within its open row {name}'s {figure:g}"


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    pending, prefix, log = sys.argv[1:]
    rows = open_rows(pending)

    lines = Path(log).read_text().splitlines()
    if not lines or lines[-1].strip() not in ("PASS", "FAIL"):
        print(f"FAIL {log}: the check did not finish")
        sys.exit(1)

    misses = 0
    violations = 0
    for line in lines:
        if not line.startswith("VIOLATION "):
            continue
        violations += 1
        text = line[len("VIOLATION "):]
        passes, explanation = judge(rows, prefix, text)
        print(f"{'open' if passes else 'FAIL':8}{text}: {explanation}")
        misses += not passes
    if lines[-1].strip() == "FAIL" and violations == 0:
        print(f"FAIL {log}: the check failed without a violation")
        misses += 1
    print("FAIL" if misses else "PASS")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
