#!/usr/bin/env python3
# Usage: congestion_map.py RECTS.tsv CONGESTION.rpt OUT.png [WIDTH_PX]
# Draws the global router's overflow report over the outline and macros: each overflowing
# gcell in red, darker with more overflow; gcells with no capacity at all in black.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import inside, png  # noqa: E402

ITEM = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs:.*\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    source, report, target = sys.argv[1], sys.argv[2], sys.argv[3]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1400
    polygon = []
    macros = []
    with open(source) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                values = [float(v) for v in fields[1:]]
                polygon = list(zip(values[0::2], values[1::2]))
            elif fields[0].startswith("macro"):
                macros.append([float(v) for v in fields[1:5]])
    if not polygon:
        sys.exit(f"{source}: no die outline")
    with open(report) as handle:
        text = handle.read()
    items = ITEM.findall(text)
    if text.count("violation type:") != len(items):
        sys.exit(f"{report}: {text.count('violation type:')} violations, {len(items)} read")

    x_max = max(x for x, _ in polygon)
    y_max = max(y for _, y in polygon)
    scale = width / x_max
    height = int(y_max * scale) + 1
    pixels = bytearray(width * height * 3)
    for py in range(height):
        for px in range(width):
            colour = (255, 255, 255) if inside(polygon, (px + 0.5) / scale, y_max - (py + 0.5) / scale) else (200, 200, 200)
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    def fill(x0, y0, x1, y1, colour):
        left, top = max(0, int(x0 * scale)), max(0, int((y_max - y1) * scale))
        right, bottom = min(width - 1, int(x1 * scale)), min(height - 1, int((y_max - y0) * scale))
        for py in range(top, bottom + 1):
            for px in range(left, right + 1):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    for x0, y0, x1, y1 in macros:
        fill(x0, y0, x1, y1, (170, 170, 170))

    overflow = {}
    blocked = set()
    for _, capacity, _, amount, x0, y0, x1, y1 in items:
        key = (float(x0), float(y0), float(x1), float(y1))
        overflow[key] = overflow.get(key, 0) + int(amount)
        if int(capacity) == 0:
            blocked.add(key)
    for key, amount in overflow.items():
        if key in blocked:
            colour = (0, 0, 0)
        else:
            shade = min(1.0, amount / 4)
            colour = (255, int(200 * (1 - shade)), int(200 * (1 - shade)))
        fill(*key, colour)
    png(target, width, height, pixels)
    print(f"{len(overflow)} gcells, overflow {sum(overflow.values())}, {len(blocked)} with no capacity")


if __name__ == "__main__":
    main()
