#!/usr/bin/env python3
# ===========================================================================
# stage_gate.py  Flow stage slack and overflow against the open list
# ===========================================================================
"""Usage: stage_gate.py PENDING KEY_PREFIX TIMING_REPORT [GROUTE_LOG | ROUTE_DRC_REPORT]"""

import re
import sys
from pathlib import Path


def open_keys(pending):
    keys = set()
    for line in Path(pending).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def summary(report):
    text = Path(report).read_text()
    block = text.split("== summary", 1)
    if len(block) < 2:
        return placement_figures(report, text)
    figures = {}
    for name in ("worst slack max", "worst slack min"):
        match = re.search(rf"^{name}\s+(-?[0-9.]+)\s*$", block[1], re.M)
        if not match:
            raise SystemExit(f"FAIL {report}: no '{name}' line")
        figures[name] = float(match.group(1))
    return figures


def placement_figures(report, text):
    # A placed top gives one figure of each, a routed top one per corner,
    # of which the worst counts
    choices = (("worst slack max", ("clk_setup_wns_ps",), ("setup_wns_slow_ps", "setup_wns_fast_ps")),
               ("worst slack min", ("clk_hold_wns_ps",), ("hold_wns_slow_ps", "hold_wns_fast_ps")))
    figures = {}
    for name, placed, routed in choices:
        for group in (placed, routed):
            values = []
            for figure in group:
                match = re.search(rf"^figure:\s+{figure}\s+(-?[0-9.]+)\s*$", text, re.M)
                if match:
                    values.append(float(match.group(1)))
            if len(values) == len(group):
                figures[name] = min(values)
                break
        if name not in figures:
            raise SystemExit(f"FAIL {report}: neither a summary section nor the figures {placed} or {routed}")
    return figures


def overflow(log):
    text = Path(log).read_text()
    totals = re.findall(r"^Total\s.*/\s*\d+\s*/\s*(\d+)\s*$", text, re.M)
    if not totals:
        raise SystemExit(f"FAIL {log}: no overflow total")
    return int(totals[-1])


def router_violations(report):
    text = Path(report).read_text()
    count = len(re.findall(r"^violation type:", text, re.M))
    if text.strip() and count == 0:
        raise SystemExit(f"FAIL {report}: not a router violation report")
    return count


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    pending, prefix, report = sys.argv[1:4]
    keys = open_keys(pending)
    misses = []

    # Setup and hold
    figures = summary(report)
    for name, kind in (("worst slack max", "setup"), ("worst slack min", "hold")):
        key = f"{prefix}_{kind}"
        value = figures[name]
        print(f"FIGURE {key}_ps {value}")
        if value < 0 and key not in keys:
            misses.append(f"{key}: {value} ps and no open row")

    # Global route overflow, or the router's violations after detailed route
    if len(sys.argv) == 5 and sys.argv[4].endswith(".rpt"):
        key = f"{prefix}_drc"
        value = router_violations(sys.argv[4])
        print(f"FIGURE {key} {value}")
        if value > 0 and key not in keys:
            misses.append(f"{key}: {value} violations and no open row")
    elif len(sys.argv) == 5:
        key = f"{prefix}_overflow"
        value = overflow(sys.argv[4])
        print(f"FIGURE {key} {value}")
        if value > 0 and key not in keys:
            misses.append(f"{key}: {value} and no open row")

    for miss in misses:
        print(f"FAIL {miss}")
    print("FAIL" if misses else "PASS")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
