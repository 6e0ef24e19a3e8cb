#!/usr/bin/env python3
# ===========================================================================
# ir_layers.py  Drop by layer on a partition's feed, from sign-off's currents
# ===========================================================================
"""Usage: ir_layers.py IR_DIR NET LAYOUT.def

Follows the feed of each partition from the middle of its most loaded M6
strip up to the M9 pins, through sign-off's segment currents in
IR_DIR/NET.current.csv, and adds each segment's current times its
resistance by layer. Resistances come from the sheet and cut values of
IR_DIR/NET.tcl, the strap widths and via arrays of the DEF. The measured
drop at each partition from IR_DIR/NET.voltage.csv is printed beside the
sum. Exits with 1 if the files do not give a path to M9."""

import collections
import csv
import re
import sys

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------


def read_ohms(path):
    text = open(path).read()
    match = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    volts = re.search(r'set ::so::volts "([0-9.]+)"', text)
    if not match or not volts:
        sys.exit(f"ir_layers: no resistances or supply in {path}")
    values = match.group(1).replace('"', "").split()
    return {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}, float(volts.group(1))


def read_def(path, net):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = collections.defaultdict(int)
    for lower, upper, rows, columns in re.findall(r"- via(\d)_(\d)\S* .*?ROWCOL (\d+) (\d+)", text):
        cuts[f"V{lower}"] = max(cuts[f"V{lower}"], int(rows) * int(columns))
    start = re.search(rf"^\s+- {net} \(", text, re.M)
    if not start:
        sys.exit(f"ir_layers: no special net {net} in {path}")
    body = text[start.end():text.index(";", start.end())]
    widths = collections.defaultdict(collections.Counter)
    for layer, width in re.findall(r"(M\d) (\d+) \+ SHAPE STRIPE", body):
        if int(width):
            widths[layer][int(width)] += 1
    return {layer: count.most_common(1)[0][0] / dbu for layer, count in widths.items()}, cuts


def read_segments(path):
    graph = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            first = (layer0, float(x0), float(y0))
            second = (layer1, float(x1), float(y1))
            graph[first].append((second, float(current)))
            graph[second].append((first, float(current)))
            if layer0 != layer1:
                vias[tuple(sorted((layer0, layer1)))].append((first[1], first[2]))
    return graph, vias


def read_partitions(path):
    found = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if re.fullmatch(r"u_part\d+", row["Instance"]):
                found[row["Instance"]] = (float(row["X location"]), float(row["Voltage"]))
    return found

# ---------------------------------------------------------------------------
# Feed
# ---------------------------------------------------------------------------


def resistance(first, second, vias, ohms, widths, cuts):
    if first[0] == second[0]:
        length = abs(first[1] - second[1]) + abs(first[2] - second[2])
        return ohms[first[0]] * length / widths[first[0]]
    pair = tuple(sorted((first[0], second[0])))
    via = f"V{pair[0][1:]}"
    # Sign-off splits a via array into parallel segments over the straps'
    # overlap, and each carries its share of the array's cuts.
    reach = max(widths[pair[0]], widths[pair[1]]) / 2 + 0.001
    parallel = sum(1 for x, y in vias[pair] if abs(x - first[1]) <= reach and abs(y - first[2]) <= reach)
    return ohms[via] / cuts[via] * max(parallel, 1)


def feed(graph, vias, middle_x, ohms, widths, cuts):
    """Drops by layer along the most loaded way up from the strip's middle.

    The way never steps down a layer, takes the most loaded segment first
    and backs out of dead ends."""
    # Sign-off joins the middle's tap to a via node where one lies within the
    # strip's width, so the node nearest the middle stands for it.
    nearest = min((abs(node[1] - middle_x) for node in graph if node[0] == "M6"), default=None)
    if nearest is None or nearest > 1.0:
        return None
    strips = [node for node in graph if node[0] == "M6" and abs(abs(node[1] - middle_x) - nearest) < 0.002]
    start = max(strips, key=lambda strip: sum(current for _, current in graph[strip]))
    path = [start]
    seen = {start}
    branches = [iter(sorted(graph[start], key=lambda step: -step[1]))]
    while branches:
        node = path[-1]
        if node[0] == "M9":
            break
        for other, current in branches[-1]:
            if other in seen or int(other[0][1:]) < int(node[0][1:]):
                continue
            seen.add(other)
            path.append(other)
            branches.append(iter(sorted(graph[other], key=lambda step: -step[1])))
            break
        else:
            branches.pop()
            path.pop()
    if not path or path[-1][0] != "M9":
        return None
    drops = collections.Counter()
    for node, other in zip(path, path[1:]):
        current = max(amps for neighbour, amps in graph[node] if neighbour == other)
        layer = node[0] if node[0] == other[0] else f"V{min(node[0], other[0])[1:]}"
        drops[layer] += current * resistance(node, other, vias, ohms, widths, cuts)
    return drops


def main(arguments):
    if len(arguments) != 3:
        sys.exit(__doc__)
    folder, net, layout = arguments
    ohms, volts = read_ohms(f"{folder}/{net}.tcl")
    widths, cuts = read_def(layout, net)
    graph, vias = read_segments(f"{folder}/{net}.current.csv")
    layers = ("M6", "V6", "M7", "V7", "M8", "V8")
    print(f"{'partition':<10}" + "".join(f"{layer:>7}" for layer in layers) + f"{'sum':>8}{'measured':>10}  (mV)")
    status = 0
    for name, (middle_x, voltage) in sorted(read_partitions(f"{folder}/{net}.voltage.csv").items()):
        drops = feed(graph, vias, middle_x, ohms, widths, cuts)
        if drops is None:
            print(f"{name:<10} no path to M9")
            status = 1
            continue
        measured = volts - voltage if net != "VSS" else voltage
        print(f"{name:<10}" + "".join(f"{drops[layer] * 1000:7.2f}" for layer in layers)
              + f"{sum(drops.values()) * 1000:8.2f}{measured * 1000:10.2f}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
