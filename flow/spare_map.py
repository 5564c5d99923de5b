#!/usr/bin/env python3
"""Picture of a layout's placement with the spare cells marked: SRAMs grey, logic cells dark blue by density,
spare cells red. Written as PNG without a graphics library."""

import argparse
import re
import struct
import zlib


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--used", help="spares used by a change, one cell name first on each line, drawn yellow")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}

    density = [[0.0] * args.width for _ in range(height)]
    marks = []
    macros = []
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if master not in sizes:
            continue
        w, h = sizes[master]
        x0, y0 = int(x) / units, int(y) / units
        if master.startswith("RM_"):
            macros.append((x0, y0, w, h))
        elif name.startswith("spare_"):
            marks.append((x0, y0, w, h, name in used))
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            px, py = int((x0 + w / 2) * scale), int((y0 + h / 2) * scale)
            if 0 <= px < args.width and 0 <= py < height:
                density[py][px] += w * h

    pixel_area = (1 / scale) ** 2
    pixels = [[0] * (3 * args.width) for _ in range(height)]

    def paint(x0, y0, w, h, colour, grow=0):
        for py in range(max(0, int(y0 * scale) - grow), min(height, int((y0 + h) * scale) + 1 + grow)):
            row = pixels[height - 1 - py]
            for px in range(max(0, int(x0 * scale) - grow), min(args.width, int((x0 + w) * scale) + 1 + grow)):
                row[3 * px:3 * px + 3] = colour

    for py in range(height):
        row = pixels[height - 1 - py]
        for px in range(args.width):
            level = min(1.0, density[py][px] / pixel_area)
            row[3 * px:3 * px + 3] = [int(20 + 60 * level), int(30 + 90 * level), int(60 + 150 * level)]
    for x0, y0, w, h in macros:
        paint(x0, y0, w, h, [150, 150, 150])
    for x0, y0, w, h, taken in marks:
        paint(x0, y0, w, h, [255, 220, 0] if taken else [230, 30, 30], grow=1)
    write_png(args.output, args.width, height, pixels)
    print(f"{args.output}: {len(marks)} spare cells, {len(used)} marked as used")


if __name__ == "__main__":
    main()
