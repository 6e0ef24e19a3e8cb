#!/usr/bin/env python3
# ===========================================================================
# remove_ports.py  Copy of a netlist with top ports made wires
# ===========================================================================

import argparse
import re
import sys


def split_module(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"remove_ports: no module {top}")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise SystemExit(f"remove_ports: module {top} has no end")
    return match, end


def port_pattern(name):
    escaped = re.escape(name)
    if name.startswith("\\"):
        return escaped + r"(?=\s)"
    return escaped + r"\b"


def remove_ports(text, top, names):
    match, end = split_module(text, top)
    header_end = text.find(");", match.end())
    if header_end < 0 or header_end > end:
        raise SystemExit(f"remove_ports: header of {top} is not closed")

    header = text[match.end():header_end]
    ports = [port.strip() for port in header.split(",")]
    kept = [port for port in ports if port not in names]
    missing = set(names) - set(ports)
    if missing:
        raise SystemExit("remove_ports: not ports of " + top + ": " + " ".join(sorted(missing)))
    header = ",\n    ".join(kept)

    body = text[header_end:end]
    for name in names:
        declaration = re.compile(
            r"^(\s*)output\s+((?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?)"
            + port_pattern(name) + r"\s*;",
            re.MULTILINE)
        found = declaration.search(body)
        if not found:
            raise SystemExit(f"remove_ports: no output declaration of {name}")

        # A netlist that declares the port as a wire too keeps that line alone
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + port_pattern(name) + r"\s*;",
                          re.MULTILINE)
        if wire.search(body):
            replacement = ""
        else:
            replacement = found.group(1) + "wire " + found.group(2) + name + ";"
        body = body[:found.start()] + replacement + body[found.end():]

    return text[:match.end()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of the top into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, dest="ports")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source, encoding="utf-8") as stream:
        text = stream.read()
    result = remove_ports(text, arguments.top, arguments.ports)
    with open(arguments.target, "w", encoding="utf-8") as stream:
        stream.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
