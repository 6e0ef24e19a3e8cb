#!/usr/bin/env python3
# ===========================================================================
# plant_fault.py  Copy of a netlist with one scan chain broken
# ===========================================================================
"""Usage: plant_fault.py si-tie|si-fork|si-swap|clock-tie|gate-se|block-swap CHAIN CHAINS_JSON NETLIST OUT"""

import json
import re
import sys
from pathlib import Path

# The tracer's reader finds the clock gate; no byte code is left in the tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_trace  # noqa: E402


def instance_span(text, name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        written = re.escape(name) + r"\s*"
    else:
        written = re.escape("\\" + name) + r"\s+"
    match = re.search(r"(?m)^\s*\w+\s+" + written + r"\(", text)
    if not match:
        sys.exit(f"plant_fault: no instance {name}")
    return match.start(), text.index(";", match.end())


def pin_span(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\." + pin + r"\(\s*([^()]*?)\s*\)").search(text, start, end)
    if not match:
        sys.exit(f"plant_fault: no pin {pin} on {name}")
    return match.start(1), match.end(1)


def clock_gate(netlist, module_name, flop):
    """Clock gate that drives a flop's clock through the tree's buffers."""
    modules = scan_trace.read_netlists([netlist])
    level = scan_trace.Level(modules[module_name], modules, {})
    net = level.pin_net.get((flop, "CLK"))
    for _ in range(64):
        driver = None
        for name, (cell, pins) in level.module.instances.items():
            for pin in ("Y", "GCLK"):
                if pin in pins and level.pin_net.get((name, pin)) == net:
                    driver = (name, cell, pin)
        if driver is None:
            break
        name, cell, pin = driver
        if pin == "GCLK":
            return name
        net = level.pin_net.get((name, "A"))
    sys.exit(f"plant_fault: no clock gate ahead of {flop}")


def swapped_bits(concatenation, index):
    """Bits index and index + 1 of a concatenation, exchanged."""
    bits = [bit.strip() for bit in concatenation.strip().strip("{}").split(",")]
    if len(bits) < index + 2:
        sys.exit(f"plant_fault: {concatenation!r} has no bit {index + 1}")
    first, second = len(bits) - 1 - index, len(bits) - 2 - index
    bits[first], bits[second] = bits[second], bits[first]
    return "{" + ", ".join(bits) + "}"


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    kind, chain, table, netlist, out = sys.argv[1], int(sys.argv[2]), *sys.argv[3:]
    trace = json.loads(Path(table).read_text())
    chains = trace["chains"]
    flops = chains[chain]["flops"]
    text = Path(netlist).read_text()
    if kind != "block-swap" and len(flops) < 3:
        sys.exit(f"plant_fault: chain {chain} has {len(flops)} flops at this level")
    victim = flops[len(flops) // 2] if flops else None

    # Each flop fault lands on the middle flop of the chain. The fork takes
    # its SI from the net ahead of the flop before it, the swap crosses it
    # with the next chain, and the gate fault ties the test enable of the
    # clock gate ahead of the flop. The block swap exchanges the chain's
    # block chain with the next one at both ends, so that the chain still
    # shifts, through the wrong block chain.
    if kind == "si-tie":
        edits = [(victim, "SI", "1'b0")]
    elif kind == "si-fork":
        previous = flops[len(flops) // 2 - 1]
        edits = [(victim, "SI", text[slice(*pin_span(text, previous, "SI"))])]
    elif kind == "si-swap":
        other_flops = chains[(chain + 1) % len(chains)]["flops"]
        other = other_flops[len(other_flops) // 2]
        victim_net = text[slice(*pin_span(text, victim, "SI"))]
        other_net = text[slice(*pin_span(text, other, "SI"))]
        edits = [(victim, "SI", other_net), (other, "SI", victim_net)]
    elif kind == "clock-tie":
        edits = [(victim, "CLK", "1'b0")]
    elif kind == "gate-se":
        edits = [(clock_gate(netlist, trace["top"], victim), "SE", "1'b0")]
    elif kind == "block-swap":
        if not chains[chain]["blocks"]:
            sys.exit(f"plant_fault: chain {chain} passes no block")
        block, index = chains[chain]["blocks"][0].split("/")
        edits = [(block, pin, swapped_bits(text[slice(*pin_span(text, block, pin))], int(index)))
                 for pin in ("scan_in", "scan_out")]
    else:
        sys.exit(f"plant_fault: unknown fault {kind}")

    # Edits from the end of the file, so earlier offsets stay valid
    spans = sorted(((pin_span(text, name, pin), name, pin, net) for name, pin, net in edits),
                   reverse=True)
    for (start, end), name, pin, net in spans:
        old = " ".join(text[start:end].split())
        print(f"plant_fault: chain {chain}: {name}.{pin} moved from {old} to {net}")
        text = text[:start] + net + text[end:]
    Path(out).write_text(text)


if __name__ == "__main__":
    main()
