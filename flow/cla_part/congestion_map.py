#!/usr/bin/env python3
# ===========================================================================
# congestion_map.py  Picture of global route overflow over the macros
# ===========================================================================
"""Draws the overflowing gcells of a congestion report over the die and the
macro outlines of a DEF, horizontal overflow in red and vertical in blue.

Usage: congestion_map.py REPORT DEF PNG [PIXELS_PER_UM]
"""

import re
import struct
import sys
import zlib


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for match in re.finditer(
            r"- \S+ (fakeram\w+) .*?\( (-?\d+) (-?\d+) \) (\w+)", text):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        macros.append((x, y, x + 33.25, y + 46.8))
    return die, macros


def read_report(path):
    boxes = []
    kind = None
    ratio = 0.0
    for line in open(path):
        if line.startswith("violation type:"):
            kind = "H" if "Horizontal" in line else "V"
        elif "comment:" in line:
            capacity = int(re.search(r"capacity:(\d+)", line).group(1))
            usage = int(re.search(r"usage:(\d+)", line).group(1))
            ratio = usage / max(capacity, 1)
        elif line.strip().startswith("bbox"):
            values = [float(v) for v in re.findall(r"-?\d+\.\d+", line)[:4]]
            boxes.append((kind, ratio, values))
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    report, def_file, png = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 3.0
    die, macros = read_def(def_file)
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([250] * (width * height * 3))

    def fill(box, colour, blend=None):
        x1, y1, x2, y2 = box
        for py in range(max(0, int((die[3] - y2) * scale)), min(height, int((die[3] - y1) * scale) + 1)):
            for px in range(max(0, int(x1 * scale)), min(width, int(x2 * scale) + 1)):
                at = (py * width + px) * 3
                if blend is None:
                    pixels[at:at + 3] = bytes(colour)
                else:
                    for i in range(3):
                        pixels[at + i] = min(pixels[at + i], colour[i])

    for macro in macros:
        fill(macro, (200, 200, 200))

    for kind, ratio, box in read_report(report):
        strength = max(0, min(255, int(255 - 200 * min(ratio - 1.0, 1.0))))
        colour = (255, strength, strength) if kind == "H" else (strength, strength, 255)
        fill(box, colour, blend=True)

    write_png(png, width, height, pixels)


if __name__ == "__main__":
    main()
