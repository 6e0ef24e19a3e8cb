#!/usr/bin/env python3
# ===========================================================================
# saif_window.py  Window activity as the difference of two SAIF files
# ===========================================================================

"""Write the activity between two instants of one run.

Both files come from the same trace of the same model: START was closed at
the window's start and END at its end, and both count from time zero. Every
line must therefore match, and the window is END minus START, net by net.
"""

import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


def fail(message):
    sys.exit(f"saif_window: {message}")


def difference(start_path, end_path, out_path):
    nets = 0
    duration = None
    with open(start_path) as start, open(end_path) as end, open(out_path, "w") as out:
        for number, (before, after) in enumerate(zip(start, end), 1):
            before = before.rstrip("\n")
            after = after.rstrip("\n")

            net_before = NET.match(before)
            net_after = NET.match(after)
            if net_before and net_after:
                if net_before.group(2) != net_after.group(2):
                    fail(f"line {number} names {net_before.group(2)} and {net_after.group(2)}")
                counts = [int(b) - int(a) for a, b in zip(net_before.groups()[2:], net_after.groups()[2:])]
                if min(counts) < 0:
                    fail(f"line {number}: {net_after.group(2)} counts less at the end than at the start")
                out.write("{}({} (T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))\n".format(
                    net_after.group(1), net_after.group(2), *counts))
                nets += 1
                continue

            span_before = DURATION.match(before)
            span_after = DURATION.match(after)
            if span_before and span_after:
                duration = int(span_after.group(1)) - int(span_before.group(1))
                if duration <= 0:
                    fail(f"window of {duration} time units")
                out.write(f"(DURATION {duration})\n")
                continue

            if net_before or net_after or span_before or span_after or before != after:
                fail(f"line {number} differs and is not a net: {after!r}")
            out.write(after + "\n")

        if start.readline() or end.readline():
            fail("the files have different lengths")

    if duration is None or nets == 0:
        fail(f"no duration or no nets in {end_path}")
    print(f"{out_path}: {nets} nets over {duration} time units")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: saif_window.py START.saif END.saif WINDOW.saif")
    difference(*sys.argv[1:])
