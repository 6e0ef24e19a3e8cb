#!/usr/bin/env python3
# ===========================================================================
# scan_check.py  Top scan chains traced in a DEF
# ===========================================================================
"""Trace the top's own scan chains in a DEF of the top.

Usage: scan_check.py LAYOUT.def [CONFIG.mk]

Each chain is followed from its scan_in port through buffers and delay
cells to the SI pin of the next scan flop, and on to its scan_out port.
The chain numbers and the synchronizer flops come from the top's layout
settings. Every violation is printed as a VIOLATION line and the script
then exits with 1.
"""

import fnmatch
import os
import re
import sys

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(TOP_SCAN_\w+)\s*=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).split()
    for name in ("TOP_SCAN_CHAINS", "TOP_SCAN_ACLK_CHAIN", "TOP_SCAN_EXCLUDE"):
        if not settings.get(name):
            sys.exit(f"scan_check: {path} does not set {name}")
    return settings


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"scan_check: {path} has no {name} section")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    masters = {}
    for entry in section("COMPONENTS"):
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 3:
            sys.exit(f"scan_check: unparsed component: {entry[:80]}")
        masters[unescape(fields[1])] = fields[2]

    ports = {}
    for entry in section("PINS"):
        match = re.match(r"-\s+(\S+).*\+ DIRECTION (\w+)", entry, re.S)
        if not match:
            sys.exit(f"scan_check: unparsed pin: {entry[:80]}")
        ports[unescape(match.group(1))] = match.group(2)

    nets = {}
    for entry in section("NETS"):
        match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            sys.exit(f"scan_check: unparsed net: {entry[:80]}")
        head = match.group(2).split("+", 1)[0]
        terms = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[unescape(match.group(1))] = terms
    return masters, ports, nets


# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK"}
PASS_PINS = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "ICG": ("CLK", "GCLK")}


class Netlist:
    def __init__(self, masters, ports, nets):
        self.masters = masters
        self.ports = ports
        self.nets = nets
        self.net_of = {}
        for net, terms in nets.items():
            for term in terms:
                self.net_of[term] = net

    def is_flop(self, inst):
        return self.masters.get(inst, "").startswith(("SDF", "DFF"))

    def passing(self, inst):
        master = self.masters.get(inst, "")
        for prefix, pins in PASS_PINS.items():
            if master.startswith(prefix):
                return pins
        return None

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.ports.get(pin) == "INPUT":
                    return inst, pin
            elif pin in OUTPUT_PINS:
                return inst, pin
        return None

    def source_port(self, net, through):
        """Port that drives a net, followed back through cells of the given kinds."""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            pins = self.passing(inst)
            if pins is None or not self.masters[inst].startswith(through):
                return None
            net = self.net_of.get((inst, pins[0]))
            if net is None:
                return None
        return None

    def scan_sinks(self, net):
        """SI pins and output ports that a net reaches through buffers and delay cells."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                if inst == "PIN":
                    if self.ports.get(pin) == "OUTPUT":
                        found.append(("PIN", pin))
                elif pin == "SI" and self.is_flop(inst):
                    found.append((inst, pin))
                elif pin == "A" and self.masters.get(inst, "").startswith(("BUF", "HB")):
                    output = self.net_of.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found

    def scan_driver(self, net):
        """Flop whose QN drives a net, followed back through buffers and delay cells."""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst != "PIN" and pin == "QN" and self.is_flop(inst):
                return inst
            if inst == "PIN" or not self.masters[inst].startswith(("BUF", "HB")):
                return driver
            net = self.net_of.get((inst, "A"))
            if net is None:
                return None
        return None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


def check(netlist, settings):
    violations = []
    figures = []
    excluded = settings["TOP_SCAN_EXCLUDE"]
    aclk_chain = settings["TOP_SCAN_ACLK_CHAIN"][0]
    chains = settings["TOP_SCAN_CHAINS"] + [aclk_chain]

    def synchronizer(inst):
        return any(fnmatch.fnmatchcase(inst, pattern) for pattern in excluded)

    scan_flops = sorted(inst for inst, master in netlist.masters.items() if master.startswith("SDF"))
    if not scan_flops:
        violations.append("no_scan_flops the layout holds no scan flop")

    clock_of = {}
    for inst in scan_flops:
        net = netlist.net_of.get((inst, "CLK"))
        clock_of[inst] = netlist.source_port(net, ("BUF", "ICG", "HB")) if net else None
        enable = netlist.net_of.get((inst, "SE"))
        if not enable or netlist.source_port(enable, ("BUF", "HB")) != "scan_en":
            violations.append(f"scan_enable {inst} SE does not come from scan_en")

    chained = {}
    for chain in chains:
        expected_clock = "aclk" if chain == aclk_chain else "clk"
        out_port = f"scan_out[{chain}]"
        in_port = f"scan_in[{chain}]"

        end_net = netlist.net_of.get(("PIN", out_port))
        last = netlist.scan_driver(end_net) if end_net else None
        if isinstance(last, str) and synchronizer(last):
            violations.append(f"sync_end chain {chain} ends on synchronizer flop {last}")

        members = []
        net = netlist.net_of.get(("PIN", in_port))
        reached = False
        while net is not None:
            sinks = netlist.scan_sinks(net)
            if len(sinks) != 1:
                violations.append(f"chain_open chain {chain} after {members[-1] if members else in_port}: "
                                  f"{len(sinks)} scan sinks")
                break
            inst, pin = sinks[0]
            if inst == "PIN":
                if pin != out_port:
                    violations.append(f"chain_open chain {chain} ends on {pin}, not {out_port}")
                reached = pin == out_port
                break
            if inst in chained or inst in members:
                violations.append(f"chain_loop chain {chain} meets {inst} a second time")
                break
            members.append(inst)
            net = netlist.net_of.get((inst, "QN"))
        for inst in members:
            chained[inst] = chain

        clocks = sorted({str(clock_of.get(inst)) for inst in members})
        if len(clocks) > 1:
            violations.append(f"clock_mix chain {chain} holds flops of {', '.join(clocks)}")
        elif clocks and clocks[0] != expected_clock:
            violations.append(f"chain_clock chain {chain} holds {clocks[0]} flops, not {expected_clock}")
        for inst in members:
            if synchronizer(inst):
                violations.append(f"sync_in_chain chain {chain} holds synchronizer flop {inst}")
        if not members:
            violations.append(f"chain_empty chain {chain} holds no flop")
        figures.append((f"scan_chain_{chain}_length", len(members) if reached else "open"))

    left = [inst for inst in scan_flops if inst not in chained]
    if left:
        violations.append(f"unchained {len(left)} scan flops are on no top chain, such as {left[0]}")
    figures.append(("scan_flops", len(scan_flops)))
    return violations, figures


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    config = sys.argv[2] if len(sys.argv) == 3 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk")
    settings = read_settings(config)
    netlist = Netlist(*read_def(sys.argv[1]))
    violations, figures = check(netlist, settings)
    for name, value in figures:
        print(f"figure: {name:<24} {value}")
    for violation in violations:
        print(f"VIOLATION {violation}")
    if violations:
        print(f"scan_check: FAIL, {len(violations)} violations in {sys.argv[1]}")
        sys.exit(1)
    print(f"scan_check: PASS, {sys.argv[1]}")


if __name__ == "__main__":
    main()
