#!/usr/bin/env python3
# ===========================================================================
# stage_gate.py  Flow stage figures against the open list
# ===========================================================================
"""Usage: stage_gate.py PENDING KEY_PREFIX TIMING_REPORT [EXTRA ...]

TIMING_REPORT is - for a stage whose slack sign-off judges. EXTRA is a global route log (*.log, overflow), a router violation report
(*.rpt) or an open net report (*_open.txt). A negative slack, an overflow
or a router violation passes only when the open list has a row for its key
whose figure it does not exceed. A net without wire always fails."""

import re
import sys
from pathlib import Path

NUMBER = re.compile(r"(?<![\w.])(-?\d[\d,]*(?:\.\d+)?)")


def open_rows(pending):
    rows = {}
    for line in Path(pending).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            fields = line.split(None, 1)
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def row_figure(text):
    """The row's figure is the first number of its text."""
    match = NUMBER.search(text)
    if not match:
        return None
    return float(match.group(1).replace(",", ""))


def judge(rows, key, value, worse, unit):
    """Returns a miss, or None. worse(value, figure) is true when value is
    beyond the row's figure."""
    if key not in rows:
        return f"{key}: {value}{unit} and no open row"
    figure = row_figure(rows[key])
    if figure is None:
        return f"{key}: {value}{unit}, and its open row gives no figure"
    if worse(value, figure):
        return f"{key}: {value}{unit}, beyond its open row's {figure}{unit}"
    print(f"open {key}: {value}{unit} within its open row's {figure}{unit}")
    return None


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


def open_nets(report):
    text = Path(report).read_text()
    match = re.search(r"^nets_without_wire\s+(\d+)\s*$", text, re.M)
    if not match:
        raise SystemExit(f"FAIL {report}: no nets_without_wire line")
    return int(match.group(1))


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    pending, prefix, report = sys.argv[1:4]
    rows = open_rows(pending)
    misses = []

    # Setup and hold, in ps; a listed miss may not grow beyond its row by
    # more than the rounding of the row's figure
    figures = summary(report) if report != "-" else {}
    for name, kind in (("worst slack max", "setup"), ("worst slack min", "hold")):
        if name not in figures:
            continue
        key = f"{prefix}_{kind}"
        value = figures[name]
        print(f"FIGURE {key}_ps {value}")
        if value < 0:
            misses.append(judge(rows, key, value, lambda value, figure: value < figure - 0.05, " ps"))

    # Overflow, router violations and open nets
    for extra in sys.argv[4:]:
        if extra.endswith("_open.txt"):
            key = f"{prefix}_open_nets"
            value = open_nets(extra)
            print(f"FIGURE {key} {value}")
            if value > 0:
                misses.append(f"{key}: {value} nets without wire")
        elif extra.endswith(".rpt"):
            key = f"{prefix}_drc"
            value = router_violations(extra)
            print(f"FIGURE {key} {value}")
            if value > 0:
                misses.append(judge(rows, key, value, lambda value, figure: value > figure, ""))
        elif extra.endswith(".log"):
            key = f"{prefix}_overflow"
            value = overflow(extra)
            print(f"FIGURE {key} {value}")
            if value > 0:
                misses.append(judge(rows, key, value, lambda value, figure: value > figure, ""))
        else:
            raise SystemExit(f"FAIL {extra}: neither a global route log, a router report nor an open net report")

    misses = [miss for miss in misses if miss]
    for miss in misses:
        print(f"FAIL {miss}")
    print("FAIL" if misses else "PASS")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
