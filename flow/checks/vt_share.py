#!/usr/bin/env python3
# ===========================================================================
# vt_share.py  Threshold flavours of one level's standard cells
# ===========================================================================

import argparse
import fnmatch
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in re.finditer(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S", text):
        yield match.group(0)


def modules(text):
    """Instances of each module, as lists of (master, name)."""
    found = {}
    current = None
    statement = []
    for token in tokens(text):
        if current is None:
            if token == "module":
                statement = ["module"]
                current = ""
            continue
        if current == "" and len(statement) == 1:
            current = token
            found[current] = []
            statement = []
            continue
        if token == "endmodule":
            current = None
            statement = []
            continue
        if token == ";":
            if statement and statement[0] not in KEYWORDS and statement[0] != "(":
                if len(statement) < 3 or statement[2] != "(":
                    raise SystemExit(f"vt_share: statement in {current} not understood: {' '.join(statement[:6])}")
                found[current].append((statement[0], statement[1]))
            statement = []
            continue
        statement.append(token)
    if current is not None:
        raise SystemExit("vt_share: netlist ends inside a module")
    return found


# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Counts one level's standard cells by threshold flavour.")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True, help="module whose own instances are counted")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    parser.add_argument("--physical", nargs="+", default=["TAPCELL*", "FILLER*", "DECAP*"],
                        help="masters of fill, tap and decap cells, counted apart")
    parser.add_argument("--macros", nargs="+", default=["fakeram7_*"], help="masters of macros, counted apart")
    parser.add_argument("--blocks", nargs="+", default=[], help="hardened blocks, counted apart")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            found = modules(netlist.read())
    except OSError as error:
        print(f"FAIL netlist not read: {error}")
        return 1
    if args.module not in found:
        raise SystemExit(f"vt_share: no module {args.module} in {args.netlist}")

    flavours = {name: 0 for name in FLAVOURS.values()}
    physical, macros, blocks, unknown = {}, {}, {}, {}
    for master, _ in found[args.module]:
        vt = STANDARD_CELL.search(master)
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.physical):
            physical[master] = physical.get(master, 0) + 1
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in args.macros):
            macros[master] = macros.get(master, 0) + 1
        elif master in found or master in args.blocks:
            blocks[master] = blocks.get(master, 0) + 1
        elif vt:
            flavours[FLAVOURS[vt.group(1)]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1

    total = sum(flavours.values())
    print(f"Standard cells of {args.module} in {args.netlist}, without fill, tap, decap, macros and blocks")
    for name, count in flavours.items():
        share = 100.0 * count / total if total else 0.0
        print(f"  {name:<6} {count:>8}  {share:5.1f}%")
    print(f"  {'total':<6} {total:>8}")
    for title, group in (("Fill, tap and decap cells", physical), ("Macros", macros),
                         ("Blocks", blocks)):
        print(f"{title}, not counted in the share")
        if not group:
            print("  none")
        for master, count in sorted(group.items()):
            print(f"  {master:<28} {count:>8}")

    if unknown:
        for master, count in sorted(unknown.items()):
            print(f"FAIL master {master} ({count} instances) is no ASAP7 cell, macro or module")
        return 1
    if total == 0:
        print(f"FAIL no standard cells in {args.module}")
        return 1
    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% of {total} cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
