#!/usr/bin/env python3
# ===========================================================================
# eco_record.py  Record of one repair round from its log
# ===========================================================================
"""Usage: eco_record.py ROUND.log
       eco_record.py --plant DIR ROUND.log

The record lists what the round changed and its figures before and after.
A log that lacks a figure, holds an unreadable one or never reached its end
is refused with exit 1. With --plant, bad copies of a good log are written
to DIR for the fault check."""

import re
import sys
from pathlib import Path

LINE = re.compile(r"^eco: (.*)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

CORNERS = ("slow", "fast")
TIMING = ("setup_wns_ps", "setup_tns_ps", "setup_endpoints", "hold_wns_ps", "hold_tns_ps", "hold_endpoints")
LIMITS = ("slew", "capacitance", "fanout")
ROUND = ("limit_pins_repairable", "hold_repair", "setup_repair", "cells_added", "cells_resized",
         "cells_removed", "cells_moved", "nets_rerouted", "router_violations", "antenna_nets", "nets_without_wire")

# ---------------------------------------------------------------------------
# Log
# ---------------------------------------------------------------------------


def expected_keys():
    keys = [("input",), ("output",), ("done",)]
    for phase in ("before", "after"):
        keys.append((phase, "parasitics"))
        keys += [(phase, corner, name) for corner in CORNERS for name in TIMING]
        keys += [(phase, "limits", name) for name in LIMITS]
        keys += [(phase, "cells"), (phase, "slvt_share_pct")]
    keys += [("round", name) for name in ROUND]
    return keys


def read_log(path):
    """Figures of the round, keyed by their words ahead of the value."""
    keys = expected_keys()
    lengths = {len(key) for key in keys}
    known = set(keys)
    figures = {}
    for number, text in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        match = LINE.match(text)
        if not match:
            continue
        words = match.group(1).split()
        if tuple(words) == ("done",):
            figures[("done",)] = ""
            continue
        for length in lengths:
            key = tuple(words[:length])
            if key in known and len(words) == length + 1:
                figures[key] = words[-1]
                break
        else:
            raise SystemExit(f"eco_record: line {number} not understood: {text}")
    missing = [" ".join(key) for key in keys if key not in figures]
    if missing:
        raise SystemExit(f"eco_record: {path} lacks {len(missing)} figures, first {missing[0]}")
    for key, value in figures.items():
        if key[0] in ("input", "output", "done") or key[-1] == "parasitics":
            continue
        if not NUMBER.match(value):
            raise SystemExit(f"eco_record: {' '.join(key)} is not a number: {value}")
    # open_extraction: the open extractor's parasitics of the round's input,
    # which describe the layout before the round only
    if figures[("before", "parasitics")] not in ("extraction", "open_extraction", "global_route") or \
       figures[("after", "parasitics")] not in ("extraction", "global_route"):
        raise SystemExit("eco_record: parasitics are neither extraction, the input's open extraction nor global_route")
    return figures

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def record(figures):
    get = figures.get
    out = [f"Round on {get(('input',))}, written as {get(('output',))}.", ""]
    out.append("The round changed the following.")
    out.append("")
    rows = [["Change", "Count"]]
    labels = {"limit_pins_repairable": "limit pins on repairable nets",
              "hold_repair": "hold repair run (1) or left out (0)",
              "setup_repair": "setup repair run (1) or left out (0)",
              "cells_added": "cells added", "cells_resized": "cells resized",
              "cells_removed": "cells removed", "cells_moved": "cells moved, resized ones included",
              "nets_rerouted": "nets rerouted", "router_violations": "router violations after",
              "antenna_nets": "antenna nets after",
              "nets_without_wire": "nets without wire after"}
    rows += [[labels[name], get(("round", name))] for name in ROUND]
    out += [table(rows), ""]
    out.append(f"Figures before ({get(('before', 'parasitics'))}) and after "
               f"({get(('after', 'parasitics'))}) the round are these.")
    out.append("")
    rows = [["Figure", "Before", "After"]]
    for corner in CORNERS:
        for name in TIMING:
            rows.append([f"{corner} {name}", get(("before", corner, name)), get(("after", corner, name))])
    for name in LIMITS:
        rows.append([f"{name} misses", get(("before", "limits", name)), get(("after", "limits", name))])
    rows.append(["cells", get(("before", "cells")), get(("after", "cells"))])
    rows.append(["SLVT share %", get(("before", "slvt_share_pct")), get(("after", "slvt_share_pct"))])
    out += [table(rows)]
    return "\n".join(out)

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------


def plant(folder, path):
    lines = Path(path).read_text(errors="replace").splitlines()
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    faults = {
        "cut_short": [line for line in lines if line != "eco: done"],
        "figure_missing": [line for line in lines if not line.startswith("eco: after slow setup_wns_ps")],
        "figure_unreadable": [re.sub(r"^(eco: after fast hold_wns_ps) \S+", r"\1 nan", line) for line in lines],
        "line_unknown": lines + ["eco: after slow setup_wns_pct 1.0"],
        "no_parasitics": [re.sub(r"parasitics \S+$", "parasitics none", line) for line in lines],
        "empty": [],
    }
    for name, text in faults.items():
        (folder / f"{name}.log").write_text("\n".join(text) + "\n")


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "--plant":
        plant(arguments[1], arguments[2])
        return 0
    if len(arguments) != 1:
        raise SystemExit(__doc__)
    print(record(read_log(arguments[0])))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
