#!/usr/bin/env python3
# ===========================================================================
# grid_drop.py  Static drop of the top grid above one partition
# ===========================================================================
"""Usage: grid_drop.py [VOLTS]

Solves the resistor network of each partition's supply path, from its M6
strips through the top's M7, M8 and M9 straps to the M9 pins, for the grid
of run S04 and for the current grid. The partition's current is drawn at
the middle and both ends of every strip, as sign-off draws it. Prints the
worst drop at each layer in mV."""

import sys

import numpy as np

OHMS_SQUARE = {"M6": 0.38, "M7": 0.401, "M8": 0.401}
OHMS_CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
CUTS = {"V6": 28, "V7": 147, "V8": 196}
WIDTH = {"M6": 0.288, "M7": 0.544, "M8": 1.6}

PART_X = (10.368, 202.176, 393.984, 585.792)
PART_Y = 56.97
PART_WIDTH = 181.44
PART_HEIGHT = 226.8
PART_MW = 95.0
VDD_ROW = 1.977
ROW_PITCH = 10.8
ROWS = 21
DIE_WIDTH = 777.6
DIE_HEIGHT = 289.17


def straps(offset, pitch, limit):
    return [offset + pitch * step for step in range(int(limit / pitch) + 2) if offset + pitch * step <= limit]


# VDD centre lines of each grid: M7 and M9 in x, M8 in y
GRIDS = {
    "S04": {"M7": straps(6.4, 10.8, DIE_WIDTH), "M8": straps(12.8, 21.6, DIE_HEIGHT),
            "M9": straps(12.8, 21.6, DIE_WIDTH)},
    "current": {"M7": straps(1.952, 7.104, DIE_WIDTH), "M8": straps(3.363 + 2.784, 10.8, DIE_HEIGHT),
                "M9": straps(14.44 + 2.8, 21.312, DIE_WIDTH)},
}

# ---------------------------------------------------------------------------
# Network
# ---------------------------------------------------------------------------


class Network:
    def __init__(self):
        self.nodes = {}
        self.resistors = []

    def node(self, key):
        return self.nodes.setdefault(key, len(self.nodes))

    def add(self, first, second, ohms):
        ends = [None if key == "source" else self.node(key) for key in (first, second)]
        self.resistors.append((ends[0], ends[1], ohms))

    def solve(self, sink, amps):
        size = len(self.nodes)
        conductance = np.zeros((size, size))
        for first, second, ohms in self.resistors:
            for one, other in ((first, second), (second, first)):
                if one is not None:
                    conductance[one, one] += 1.0 / ohms
                    if other is not None:
                        conductance[one, other] -= 1.0 / ohms
        currents = np.zeros(size)
        currents[self.nodes[sink]] = amps
        return np.linalg.solve(conductance, currents)


def partition_drop(grid, x0, amps, margin=25.0):
    network = Network()
    rows = [PART_Y + VDD_ROW + ROW_PITCH * row for row in range(ROWS)]
    taps = [x0 + 0.016, x0 + PART_WIDTH / 2, x0 + PART_WIDTH - 0.016]
    m7 = [x for x in grid["M7"] if x0 <= x <= x0 + PART_WIDTH]
    m8 = [y for y in grid["M8"] if PART_Y <= y <= PART_Y + PART_HEIGHT]
    m9 = [x for x in grid["M9"] if x0 - margin <= x <= x0 + PART_WIDTH + margin]

    for y in rows:
        points = sorted(set(m7 + taps))
        for left, right in zip(points, points[1:]):
            network.add(("M6", left, y), ("M6", right, y), OHMS_SQUARE["M6"] * (right - left) / WIDTH["M6"])
        for x in m7:
            network.add(("M6", x, y), ("M7", x, y), OHMS_CUT["V6"] / CUTS["V6"])
        for x in taps:
            network.add(("M6", x, y), "partition", 1e-4)
    for x in m7:
        points = sorted(set(rows + m8))
        for low, high in zip(points, points[1:]):
            network.add(("M7", x, low), ("M7", x, high), OHMS_SQUARE["M7"] * (high - low) / WIDTH["M7"])
        for y in m8:
            network.add(("M7", x, y), ("M8", x, y), OHMS_CUT["V7"] / CUTS["V7"])
    for y in m8:
        points = sorted(set(m7 + m9 + [x0 - margin, x0 + PART_WIDTH + margin]))
        for left, right in zip(points, points[1:]):
            network.add(("M8", left, y), ("M8", right, y), OHMS_SQUARE["M8"] * (right - left) / WIDTH["M8"])
        for x in m9:
            network.add(("M8", x, y), "source", OHMS_CUT["V8"] / CUTS["V8"])

    volts = network.solve("partition", amps)
    worst = {"partition": volts[network.nodes["partition"]]}
    for layer in ("M6", "M7", "M8"):
        worst[layer] = max(volts[index] for key, index in network.nodes.items()
                           if key != "partition" and key[0] == layer)
    return worst


def main(arguments):
    volts = float(arguments[0]) if arguments else 0.63
    amps = PART_MW / 1000.0 / volts
    print(f"Partition current {amps * 1000:.0f} mA at {volts} V; worst drop in mV over the four partitions")
    print(f"{'Grid':<8} {'M8 and V8':>10} {'M7 and V7':>10} {'M6 and V6':>10} {'Partition':>10}")
    for name, grid in GRIDS.items():
        worst = max((partition_drop(grid, x0, amps) for x0 in PART_X), key=lambda drop: drop["partition"])
        layers = [worst["M8"], worst["M7"] - worst["M8"], worst["partition"] - worst["M7"], worst["partition"]]
        print(f"{name:<8} " + " ".join(f"{value * 1000:10.2f}" for value in layers))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
