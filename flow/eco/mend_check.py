#!/usr/bin/env python3
# ===========================================================================
# mend_check.py  Record and guard of the route mend stage
# ===========================================================================
"""Usage: mend_check.py MEND.log BEFORE.rpt AFTER.rpt

Prints the stage's record from its log, and ends with exit 1 where the log
lacks a figure, holds an unreadable one or never reached its end, where the
router's count in the log differs from the violations in AFTER.rpt, where a
net is left without wire, or where AFTER.rpt holds more violations than
BEFORE.rpt (the router's report of the stage's input): the stage is then
taken back."""

import re
import sys

KEYS = ("input", "nets_listed", "nets_rerouted", "router_violations", "antenna_nets",
        "nets_without_wire", "output", "parasitics", "slow setup_wns_ps", "slow setup_tns_ps",
        "slow hold_wns_ps", "fast setup_wns_ps", "fast setup_tns_ps", "fast hold_wns_ps", "done")
NUMBERS = ("nets_listed", "nets_rerouted", "router_violations", "antenna_nets", "nets_without_wire",
           "slow setup_wns_ps", "slow setup_tns_ps", "slow hold_wns_ps", "fast setup_wns_ps",
           "fast setup_tns_ps", "fast hold_wns_ps")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def refuse(message):
    print(f"mend_check: {message}")
    sys.exit(1)


def count(path):
    try:
        text = open(path).read()
    except OSError:
        refuse(f"no router report {path}")
    return len(re.findall(r"^\s*violation type:", text, re.M))


def main():
    if len(sys.argv) != 4:
        refuse(__doc__)
    log, before_report, after_report = sys.argv[1:]
    try:
        lines = open(log).read().splitlines()
    except OSError:
        refuse(f"no log {log}")
    figures = {}
    for line in lines:
        if not line.startswith("mend: "):
            continue
        words = line[len("mend: "):].split()
        if not words:
            continue
        if words[0] in ("slow", "fast") and len(words) == 3:
            figures[f"{words[0]} {words[1]}"] = words[2]
        elif len(words) == 2:
            figures[words[0]] = words[1]
        elif words == ["done"]:
            figures["done"] = ""
    for key in KEYS:
        if key not in figures:
            refuse(f"the log has no '{key}'")
    for key in NUMBERS:
        if not NUMBER.match(figures[key]):
            refuse(f"'{key}' is not a number: {figures[key]}")
    before = count(before_report)
    after = count(after_report)
    if int(figures["router_violations"]) != after:
        refuse(f"the log counts {figures['router_violations']} router violations, the report {after}")
    for key in KEYS:
        print(f"{key:20s} {figures[key]}")
    print(f"{'violations_before':20s} {before}")
    if int(figures["nets_without_wire"]) > 0:
        refuse(f"{figures['nets_without_wire']} nets without wire, so the stage is taken back")
    if after > before:
        refuse(f"{after} router violations after the stage against {before} before, so the stage is taken back")


if __name__ == "__main__":
    main()
