#!/usr/bin/env python3
# ===========================================================================
# scan_faults.py  Faulty copies of a stitched top DEF
# ===========================================================================
"""Write bad copies of a stitched DEF, each with the violation it must raise.

Usage: scan_faults.py LAYOUT.def OUT_DIR

Each fault FAULT gives OUT_DIR/FAULT.def and OUT_DIR/FAULT.expect, which
names the violation that scan_check.py must report for it.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_check  # noqa: E402

# ---------------------------------------------------------------------------
# DEF edits
# ---------------------------------------------------------------------------


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def term_pattern(inst, pin):
    names = {re.escape(inst), re.escape(escape(inst))}
    return re.compile(r"\(\s*(?:%s)\s+%s\s*\)" % ("|".join(names), re.escape(pin)))


def net_span(text, net):
    """Start and end of a net's entry in the NETS section."""
    nets_at = text.index("\nNETS ")
    names = {re.escape(net), re.escape(escape(net))}
    match = re.compile(r"\n\s*-\s+(?:%s)\s" % "|".join(names)).search(text, nets_at)
    if not match:
        sys.exit(f"scan_faults: no net {net}")
    end = text.index(";", match.end())
    return match.start(), end


def remove_term(text, net, inst, pin):
    start, end = net_span(text, net)
    entry, count = term_pattern(inst, pin).subn("", text[start:end], count=1)
    if count != 1:
        sys.exit(f"scan_faults: {inst} {pin} is not on {net}")
    return text[:start] + entry + text[end:]


def add_term(text, net, inst, pin):
    start, end = net_span(text, net)
    head = text.index(")", start) + 1
    name = "PIN" if inst == "PIN" else escape(inst)
    return text[:head] + f" ( {name} {pin} )" + text[head:]


def move_term(text, source, target, inst, pin):
    return add_term(remove_term(text, source, inst, pin), target, inst, pin)


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, out_dir = sys.argv[1:]
    with open(path) as handle:
        text = handle.read()
    settings = scan_check.read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk"))
    netlist = scan_check.Netlist(*scan_check.read_def(path))

    chains = settings["TOP_SCAN_CHAINS"]
    aclk_chain = settings["TOP_SCAN_ACLK_CHAIN"][0]

    def first_flop(chain):
        sinks = netlist.scan_sinks(netlist.net_of[("PIN", f"scan_in[{chain}]")])
        if len(sinks) != 1 or sinks[0][0] == "PIN":
            sys.exit(f"scan_faults: chain {chain} of {path} does not start on a flop")
        return sinks[0][0]

    def middle_flop(chain):
        members = [first_flop(chain)]
        while True:
            sinks = netlist.scan_sinks(netlist.net_of[(members[-1], "QN")])
            if len(sinks) != 1 or sinks[0][0] == "PIN":
                break
            members.append(sinks[0][0])
        return members[len(members) // 2]

    faults = {}

    # A clk flop and an aclk flop trade places, halfway along two chains
    clk_flop = middle_flop(chains[0])
    aclk_flop = middle_flop(aclk_chain)
    clk_net = netlist.net_of[(clk_flop, "SI")]
    aclk_net = netlist.net_of[(aclk_flop, "SI")]
    bad = move_term(text, clk_net, aclk_net, clk_flop, "SI")
    bad = move_term(bad, aclk_net, clk_net, aclk_flop, "SI")
    faults["clock_mix"] = (bad, "clock_mix")

    # A chain ends on the first stage of a reset synchronizer
    port = f"scan_out[{chains[1]}]"
    capture = sorted(inst for inst in netlist.masters
                     if any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), inst)
                            for pattern in settings["TOP_SCAN_EXCLUDE"]) and "capture" in inst)
    if not capture:
        sys.exit(f"scan_faults: no synchronizer capture flop in {path}")
    faults["sync_end"] = (move_term(text, netlist.net_of[("PIN", port)], netlist.net_of[(capture[0], "QN")],
                                    "PIN", port), "sync_end")

    # A flop loses its scan input
    flop = first_flop(chains[2])
    faults["chain_open"] = (remove_term(text, netlist.net_of[(flop, "SI")], flop, "SI"), "chain_open")

    # A flop loses its shift enable
    flop = first_flop(aclk_chain)
    faults["scan_enable"] = (remove_term(text, netlist.net_of[(flop, "SE")], flop, "SE"), "scan_enable")

    os.makedirs(out_dir, exist_ok=True)
    for name, (content, expected) in faults.items():
        with open(os.path.join(out_dir, f"{name}.def"), "w") as handle:
            handle.write(content)
        with open(os.path.join(out_dir, f"{name}.expect"), "w") as handle:
            handle.write(expected + "\n")
    print(f"scan_faults: {len(faults)} faulty copies of {path} in {out_dir}")


if __name__ == "__main__":
    main()
