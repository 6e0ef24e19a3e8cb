#!/usr/bin/env python3
# ===========================================================================
# port_faults.py  Bad parasitics for the port register check
# ===========================================================================
"""Usage: port_faults.py drop-net SPEF NET OUTPUT

drop-net writes a copy of SPEF without the parasitics of NET."""

import re
import sys
from pathlib import Path


def drop_net(source, net, output):
    index = None
    dropped = False
    skipping = False
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(source) as lines, open(output, "w") as copy:
        for line in lines:
            if index is None:
                match = re.match(r"^(\*\d+) (\S+)$", line.strip())
                if match and match.group(2) == net:
                    index = match.group(1)
            if line.startswith("*D_NET "):
                name = line.split()[1]
                if name in (net, index):
                    skipping = True
                    dropped = True
            if not skipping:
                copy.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if not dropped:
        raise SystemExit(f"port_faults: no parasitics of net {net} in {source}")
    print(f"parasitics of net {net} dropped")


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "drop-net":
        drop_net(arguments[1], arguments[2], Path(arguments[3]))
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
