#!/usr/bin/env python3
# ===========================================================================
# scan_trace.py  Scan chains of a netlist, traced port to port
# ===========================================================================
"""Usage: scan_trace.py --top MODULE --netlist FILE [--netlist FILE ...]
       --models FILE [...] --chains N --json OUT --include OUT [port roles]"""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.S | re.X)

BUFFER   = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN     = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
FLOP     = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
TIE      = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_\w+$")


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

def tokens(text, path):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise ParseError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value))
    return result


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xz?" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d in "xz?" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"'{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise ParseError(f"{self.path}: unexpected end of file")
        value = self.items[self.at][1]
        if expected is not None and value != expected:
            raise ParseError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.at += 1
        return value

    def modules(self):
        result = []
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                result.append(self.module())
            else:
                raise ParseError(f"{self.path}: {word!r} outside a module")
        return result

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.range()
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise ParseError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def skip_group(self):
        depth = 0
        while True:
            word = self.take()
            depth += word == "("
            depth -= word == ")"
            if depth == 0:
                return

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind = self.items[self.at][0]
        self.take()
        if kind == "number":
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return bit_names(word, (msb, lsb))
        if word in module.ranges:
            return bit_names(word, module.ranges[word])
        return [word]


def bit_names(name, span):
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for module in Parser(tokens(text, path), path).modules():
            modules[module.name] = module
    return modules


def read_model_outputs(paths):
    """Output pins of every cell model, non-ANSI or ANSI."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for decl in re.finditer(r"\boutput\b(.*?)(?=\binput\b|\binout\b|\boutput\b|[;)])",
                                    match.group(2), re.S):
                body = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", decl.group(1))
                names.update(re.findall(r"\b[A-Za-z_]\w*\b", body))
            outputs[match.group(1)] = names
    return outputs


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Level:
    """Nets of one module, with the loads and drivers of each."""

    def __init__(self, module, modules, model_outputs):
        self.module = module
        self.modules = modules
        self.parent = {}
        for target, source in module.assigns:
            self.join(target, source)
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for name, (cell, pins) in module.instances.items():
            outputs = self.cell_outputs(cell, model_outputs)
            for pin, bits in pins.items():
                formal = self.formal_bits(cell, pin, len(bits))
                for formal_bit, bit in zip(formal, bits):
                    net = self.find(bit)
                    self.pin_net[(name, formal_bit)] = net
                    side = self.drivers if pin in outputs else self.loads
                    side.setdefault(net, []).append((name, formal_bit))
        self.port_of = {}
        for port in module.ports:
            for bit in bit_names(port, module.ranges[port]) if port in module.ranges else [port]:
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep a constant or a port as the name of the joined net
            if second.startswith("'") or second.split("[")[0] in self.module.direction:
                first, second = second, first
            self.parent[second] = first

    def cell_outputs(self, cell, model_outputs):
        if cell in self.modules:
            sub = self.modules[cell]
            return {port for port in sub.ports if sub.direction.get(port) == "output"}
        return model_outputs.get(cell, set())

    def formal_bits(self, cell, pin, width):
        if cell in self.modules and pin in self.modules[cell].ranges:
            bits = bit_names(pin, self.modules[cell].ranges[pin])
            if len(bits) != width:
                raise ParseError(f"{cell}.{pin}: {width} bits connected to {len(bits)}")
            return bits
        if width == 1:
            return [pin]
        return [f"{pin}[{width - 1 - index}]" for index in range(width)]

    def describe_driver(self, net):
        if net.startswith("'"):
            return f"the constant {net[1:]}"
        drivers = self.drivers.get(net, [])
        if not drivers:
            ports = [bit for bit in self.port_of.get(net, [])
                     if self.module.direction.get(bit.split("[")[0]) == "input"]
            return f"the input {ports[0]}" if ports else f"nothing (net {net} is undriven)"
        name, pin = drivers[0]
        return f"{name}.{pin} ({self.module.instances[name][0]})"


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, model_outputs, scan_in, scan_out):
        self.modules = modules
        self.model_outputs = model_outputs
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.levels = {}
        self.tables = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules, self.model_outputs)
        return self.levels[name]

    def table(self, name, count):
        """Chains of a module, keyed by their scan input bit."""
        if name not in self.tables:
            self.tables[name] = [self.trace(name, index) for index in range(count)]
        return self.tables[name]

    def sinks(self, level, net):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in level.port_of.get(net, []):
                if bit.startswith(self.scan_out + "["):
                    found.append(("port", bit, inverted))
            for name, pin in level.loads.get(net, []):
                cell = level.module.instances[name][0]
                if SCAN.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = level.pin_net.get((name, "Y"))
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTER.match(cell))))
                elif cell in self.modules and pin.startswith(self.scan_in + "["):
                    found.append(("block", (name, pin), inverted))
        return found

    def trace(self, module_name, index):
        level = self.level(module_name)
        start = f"{self.scan_in}[{index}]"
        chain = {"chain": index, "start": start, "end": None, "length": 0, "inverts": 0,
                 "flops": [], "blocks": [], "ok": False, "note": ""}
        if start not in level.port_of.get(level.find(start), []):
            chain["note"] = f"{module_name} has no port {start}"
            return chain
        net = level.find(start)
        place = start
        visited = set()
        while True:
            found = self.sinks(level, net)
            if not found:
                end = f"{self.scan_out}[{index}]"
                end_net = level.find(end)
                chain["note"] = (f"{place} reaches no scan input nor {self.scan_out}; "
                                 f"{end} is driven by {level.describe_driver(end_net)}")
                return chain
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:3])
                chain["note"] = f"{place} forks to {len(found)} scan inputs ({names})"
                return chain
            kind, target, inverted = found[0]
            chain["inverts"] ^= inverted
            if kind == "port":
                chain["end"] = target
                break
            if target in visited:
                chain["note"] = f"the chain loops back to {target}"
                return chain
            visited.add(target)
            if kind == "flop":
                chain["flops"].append(target)
                chain["length"] += 1
                chain["inverts"] ^= 1
                net = level.pin_net.get((target, "QN"))
                place = f"{target}.QN"
                if net is None:
                    chain["note"] = f"{target}.QN is unconnected"
                    return chain
                continue
            name, pin = target
            cell = level.module.instances[name][0]
            sub_index = int(pin[len(self.scan_in) + 1:-1])
            sub_count = len(bit_names(self.scan_in, self.modules[cell].ranges[self.scan_in]))
            sub = self.table(cell, sub_count)[sub_index]
            if not sub["ok"]:
                chain["note"] = f"{name} chain {sub_index}: {sub['note']}"
                return chain
            chain["blocks"].append(f"{name}/{sub_index}")
            chain["length"] += sub["length"]
            chain["inverts"] ^= sub["inverts"]
            net = level.pin_net.get((name, sub["end"]))
            place = f"{name}.{sub['end']}"
            if net is None:
                chain["note"] = f"{place} is unconnected"
                return chain
        if chain["end"] != f"{self.scan_out}[{index}]":
            chain["note"] = f"{start} ends at {chain['end']}"
        elif chain["length"] == 0:
            chain["note"] = f"{start} reaches {chain['end']} through no scan flop"
        else:
            chain["ok"] = True
        return chain

    def plain_flops(self, module_name):
        """Flops of a module that have no scan input."""
        level = self.level(module_name)
        return sorted(name for name, (cell, _) in level.module.instances.items()
                      if FLOP.match(cell) and not SCAN.match(cell))

    def unchained(self, module_name):
        """Scan flops of a module that no chain of it passes."""
        level = self.level(module_name)
        on_chain = {flop for chain in self.tables.get(module_name, []) for flop in chain["flops"]}
        return sorted(name for name, (cell, _) in level.module.instances.items()
                      if SCAN.match(cell) and name not in on_chain)


# ---------------------------------------------------------------------------
# Testbench include
# ---------------------------------------------------------------------------

def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def dut_instance(module, args):
    lines = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port == args.scan_in:
            actual = "scan_in"
        elif port == args.scan_out:
            actual = "scan_out"
        elif direction == "output":
            actual = ""
        elif port in args.clock:
            actual = "scan_clock"
        elif port in args.high:
            actual = "1'b1"
        else:
            actual = "'0"
        lines.append(f"    .{port}({actual})")
    return f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n"


def write_include(path, top, chains, failures, args):
    count = len(chains)
    longest = max([chain["length"] for chain in chains] + [1])
    cycles = 2 * longest + args.margin
    table = lambda values: "'{" + ", ".join(values) + "}"
    text = [
        "// Written by tb/scan/scan_trace.py from the netlist; do not edit",
        f"localparam int    CHAIN_COUNT = {count};",
        f"localparam int    SHIFT_CYCLES = {cycles};",
        f"localparam int    CHAIN_LENGTH [CHAIN_COUNT] = {table(str(c['length']) for c in chains)};",
        f"localparam bit    CHAIN_INVERTS [CHAIN_COUNT] = {table(str(c['inverts']) for c in chains)};",
        f"localparam bit    CHAIN_TRACED [CHAIN_COUNT] = {table(str(int(c['ok'])) for c in chains)};",
        f"localparam string CHAIN_NOTE [CHAIN_COUNT] = {table(sv_string(c['note']) for c in chains)};",
        f"localparam int    TRACE_FAILURES = {len(failures)};",
        f"localparam string TRACE_FAILURE [TRACE_FAILURES + 1] = "
        f"{table([sv_string(f) for f in failures] + [sv_string('')])};",
        "",
        "logic [CHAIN_COUNT-1:0] scan_in;",
        "wire  [CHAIN_COUNT-1:0] scan_out;",
        "",
        dut_instance(top, args),
    ]
    Path(path).write_text("\n".join(text))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--plain-flops", type=int, default=0)
    parser.add_argument("--blocks", default="", help="instances whose chains come first, in order")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlist)
    except (ParseError, ValueError, IndexError) as error:
        sys.exit(f"scan_trace: {error}")
    if args.top not in modules:
        sys.exit(f"scan_trace: no module {args.top} in {', '.join(args.netlist)}")
    top = modules[args.top]
    for port in (args.scan_in, args.scan_out):
        if port not in top.ranges or len(bit_names(port, top.ranges[port])) != args.chains:
            sys.exit(f"scan_trace: {args.top}.{port} is not {args.chains} bits wide")
    for port in args.clock + args.high:
        if port not in top.direction:
            sys.exit(f"scan_trace: {args.top} has no port {port}")

    tracer = Tracer(modules, read_model_outputs(args.models), args.scan_in, args.scan_out)
    try:
        chains = tracer.table(args.top, args.chains)
    except (ParseError, KeyError, ValueError) as error:
        sys.exit(f"scan_trace: {error}")

    # Chains of the listed blocks first, each block's in its own order, then
    # the level's own chains, which pass no block
    expected = []
    for name in filter(None, args.blocks.split(",")):
        if name not in top.instances or top.instances[name][0] not in modules:
            sys.exit(f"scan_trace: {args.top} has no block {name}")
        sub = modules[top.instances[name][0]]
        count = len(bit_names(args.scan_in, sub.ranges[args.scan_in]))
        expected += [[f"{name}/{index}"] for index in range(count)]
    expected += [[]] * (len(chains) - len(expected))
    for chain, blocks in zip(chains, expected):
        if chain["ok"] and chain["blocks"] != blocks:
            chain["ok"] = False
            chain["note"] = (f"{chain['start']} runs through {', '.join(chain['blocks']) or 'no block'}, "
                             f"not {', '.join(blocks) or 'no block'}")

    # Scan flops off every chain, at this level and in each block below it,
    # and flops left without a scan twin beyond those the design keeps out
    failures = []
    for name in tracer.tables:
        left = tracer.unchained(name)
        if left:
            failures.append(f"{name}: {len(left)} scan flops on no chain, such as {left[0]}")
    plain = tracer.plain_flops(args.top)
    if len(plain) > args.plain_flops:
        failures.append(f"{args.top}: {len(plain)} flops without scan ({args.plain_flops} allowed), "
                        f"such as {plain[0]}")
    for name in tracer.tables:
        plain = tracer.plain_flops(name)
        if name != args.top and plain:
            failures.append(f"{name}: {len(plain)} flops without scan, such as {plain[0]}")

    for chain in chains:
        path = f" through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
        if chain["ok"]:
            print(f"chain {chain['chain']}: {chain['length']} flops{path}, "
                  f"{'inverting' if chain['inverts'] else 'not inverting'}")
        else:
            print(f"chain {chain['chain']}: not traced, {chain['note']}")
    for failure in failures:
        print(failure)

    Path(args.json).write_text(json.dumps({"top": args.top, "chains": chains,
                                           "failures": failures}, indent=1))
    write_include(args.include, top, chains, failures, args)


if __name__ == "__main__":
    main()
