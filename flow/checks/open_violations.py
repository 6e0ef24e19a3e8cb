#!/usr/bin/env python3
# ===========================================================================
# open_violations.py  Floorplan check result against the open list
# ===========================================================================
"""Usage: open_violations.py PENDING PREFIX LOG

A violation passes only when the open list has a row PREFIX_WORD whose WORD
appears in the violation's text. A run that did not end with PASS or FAIL
fails."""

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    pending, prefix, log = sys.argv[1:]
    words = []
    for line in Path(pending).read_text().splitlines():
        fields = line.split()
        if fields and fields[0].startswith(prefix + "_"):
            words.append(fields[0][len(prefix) + 1:].replace("_", " "))

    lines = Path(log).read_text().splitlines()
    if not lines or lines[-1].strip() not in ("PASS", "FAIL"):
        print(f"FAIL {log}: the check did not finish")
        sys.exit(1)

    misses = 0
    for line in lines:
        if not line.startswith("VIOLATION "):
            continue
        text = line[len("VIOLATION "):]
        covered = [word for word in words if word in text]
        if covered:
            print(f"open    {text}")
        else:
            print(f"FAIL    {text}")
            misses += 1
    print("FAIL" if misses else "PASS")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
