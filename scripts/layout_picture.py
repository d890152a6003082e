#!/usr/bin/env python3
# Usage: layout_picture.py RECTS.tsv OUT.png [WIDTH_PX] [--window X0 Y0 X1 Y1]
# Cells are drawn as density per pixel (logic blue, flops green, buffers orange); macros grey
# with their port 0 (write) face in red; soft blockages yellow; pins by interface.

import struct
import sys
import zlib

COLOURS = {
    "logic": (40, 90, 200),
    "flop": (20, 150, 60),
    "buffer": (230, 130, 20),
    "macro": (110, 110, 110),
    "port0": (210, 30, 30),
    "soft": (245, 225, 120),
    "hard": (60, 60, 60),
    "pin:axi": (150, 0, 150),
    "pin:phy": (200, 0, 0),
    "pin:clk": (0, 0, 0),
    "pin:rst": (0, 0, 0),
    "pin:ring": (0, 120, 160),
    "pin:scan": (0, 160, 100),
}


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def inside(polygon, x, y):
    result = False
    count = len(polygon)
    for i in range(count):
        x0, y0 = polygon[i]
        x1, y1 = polygon[(i + 1) % count]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def main():
    arguments = sys.argv[1:]
    window = None
    if "--window" in arguments:
        at = arguments.index("--window")
        window = [float(v) for v in arguments[at + 1:at + 5]]
        arguments = arguments[:at] + arguments[at + 5:]
    source, target = arguments[0], arguments[1]
    width = int(arguments[2]) if len(arguments) > 2 else 1400
    polygon = []
    rects = []
    with open(source) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                values = [float(v) for v in fields[1:]]
                polygon = list(zip(values[0::2], values[1::2]))
            else:
                rects.append((fields[0], *[float(v) for v in fields[1:5]]))
    if not polygon:
        sys.exit(f"{source}: no die outline")

    # A window is drawn by moving its lower-left corner to the origin.
    if window:
        x_shift, y_shift = window[0], window[1]
        polygon = [(x - x_shift, y - y_shift) for x, y in polygon]
        rects = [(kind, x0 - x_shift, y0 - y_shift, x1 - x_shift, y1 - y_shift) for kind, x0, y0, x1, y1 in rects]
        x_max, y_max = window[2] - window[0], window[3] - window[1]
    else:
        x_max = max(x for x, _ in polygon)
        y_max = max(y for _, y in polygon)
    scale = width / x_max
    height = int(y_max * scale) + 1
    pixel_area = (1 / scale) ** 2

    coverage = {kind: [0.0] * (width * height) for kind in ("logic", "flop", "buffer")}
    pixels = bytearray(width * height * 3)
    for py in range(height):
        for px in range(width):
            colour = (255, 255, 255) if inside(polygon, (px + 0.5) / scale, y_max - (py + 0.5) / scale) else (200, 200, 200)
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    def box(x0, y0, x1, y1):
        return (max(0, int(x0 * scale)), max(0, int((y_max - y1) * scale)),
                min(width - 1, int(x1 * scale)), min(height - 1, int((y_max - y0) * scale)))

    def fill(x0, y0, x1, y1, colour):
        if x1 < 0 or y1 < 0 or x0 > x_max or y0 > y_max:
            return
        left, top, right, bottom = box(x0, y0, x1, y1)
        for py in range(top, bottom + 1):
            for px in range(left, right + 1):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    for kind, x0, y0, x1, y1 in rects:
        if kind in coverage:
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not (0 <= cx < x_max and 0 <= cy < y_max):
                continue
            px = min(width - 1, int(cx * scale))
            py = min(height - 1, int((y_max - cy) * scale))
            coverage[kind][py * width + px] += (x1 - x0) * (y1 - y0)
        elif kind in ("soft", "hard"):
            fill(x0, y0, x1, y1, COLOURS[kind] if kind == "soft" else (170, 170, 170))

    for index in range(width * height):
        total = sum(coverage[kind][index] for kind in coverage)
        if total <= 0:
            continue
        density = min(1.0, total / pixel_area)
        dominant = max(coverage, key=lambda kind: coverage[kind][index])
        base = pixels[index * 3:index * 3 + 3]
        colour = COLOURS[dominant]
        pixels[index * 3:index * 3 + 3] = bytes(int(b + (c - b) * (0.25 + 0.75 * density)) for b, c in zip(base, colour))

    for kind, x0, y0, x1, y1 in rects:
        if kind.startswith("macro"):
            fill(x0, y0, x1, y1, COLOURS["macro"])
            band = (y1 - y0) * 0.05
            if kind.endswith(":MX"):
                fill(x0, y1 - band, x1, y1, COLOURS["port0"])
            else:
                fill(x0, y0, x1, y0 + band, COLOURS["port0"])
    for kind, x0, y0, x1, y1 in rects:
        if kind.startswith("pin"):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            reach = 2.5 / scale
            fill(cx - reach, cy - reach, cx + reach, cy + reach, COLOURS.get(kind, (0, 0, 0)))
    png(target, width, height, pixels)


if __name__ == "__main__":
    main()
