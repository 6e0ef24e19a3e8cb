#!/usr/bin/env python3
# ===========================================================================
# flat_faults.py  Bad netlists for flat timing and the Vt share
# ===========================================================================
"""Usage: flat_faults.py clock-cut PARTITION.v OUTPUT.v
          flat_faults.py slvt-over NETLIST.v SHARE OUTPUT.v

clock-cut leaves the first register's clock pin unconnected. slvt-over turns
LVT and RVT cells into their SLVT twins until SLVT reaches SHARE percent of
the standard cells."""

import re
import sys
from pathlib import Path

CELL = re.compile(r"^(\s*)([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)(\s+\S+\s+\()", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def clock_cut(text):
    register = re.compile(r"^(\s*(?:SDF|DFF)\S*_ASAP7_75t_\w+\s+(\S+)\s+\([^;]*?\.CLK\()([^)]+)(\))", re.M | re.S)
    match = register.search(text)
    if not match:
        raise SystemExit("flat_faults: no register with a clock pin found")
    print(f"clock pin of {match.group(2)} cut from net {match.group(3)}")
    return text[:match.end(1)] + text[match.start(4):]


def slvt_over(text, share):
    cells = [match for match in CELL.finditer(text) if not match.group(2).startswith(PHYSICAL)]
    slvt = sum(1 for match in cells if match.group(3) == "SL")
    needed = max(0, int(share / 100.0 * len(cells)) + 1 - slvt)
    pieces, last, changed = [], 0, 0
    for match in cells:
        if changed == needed:
            break
        if match.group(3) == "SL":
            continue
        pieces.append(text[last:match.start()])
        pieces.append(f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}")
        last = match.end()
        changed += 1
    if changed < needed:
        raise SystemExit(f"flat_faults: only {changed} of {needed} cells could change flavour")
    pieces.append(text[last:])
    print(f"{changed} cells turned SLVT, {slvt + changed} of {len(cells)}")
    return "".join(pieces)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "clock-cut":
        result = clock_cut(Path(sys.argv[2]).read_text())
    elif len(sys.argv) == 5 and sys.argv[1] == "slvt-over":
        result = slvt_over(Path(sys.argv[2]).read_text(), float(sys.argv[3]))
    else:
        raise SystemExit(__doc__)
    output = Path(sys.argv[-1])
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(result)


if __name__ == "__main__":
    main()
