#!/usr/bin/env python3
"""Placement and congestion map of the top from its placed DEF and the router's congestion report."""

import argparse
import re
import struct
import sys
import zlib


def fail(message):
    print(f"FAIL congestion map: {message}")
    sys.exit(1)


def read_def(path):
    die, units, cells, macros = None, None, [], []
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = tuple(int(words[i]) for i in (2, 3, 6, 7))
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "END" and section == "components":
            break
        elif section == "components" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                continue
            x, y = int(match.group(1)), int(match.group(2))
            master = words[2]
            if master.startswith("wmb_bank") or master.startswith("fakeregfile"):
                macros.append((master, x, y))
            elif not master.startswith("TAPCELL"):
                cells.append((x, y))
    if die is None or units is None:
        fail(f"{path}: no DIEAREA or UNITS")
    return die, units, cells, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_congestion(path):
    gcells = []
    overflow = 0
    for line in open(path):
        match = re.search(r"congestion:(\d+)", line)
        if match:
            overflow = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            gcells.append((tuple(float(value) for value in match.groups()), overflow))
    return gcells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="the router's congestion report; none means no gcell over capacity")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="pixels per um")
    args = parser.parse_args()

    die, units, cells, macros = read_def(args.def_path)
    sizes = read_lef_sizes(args.lef)
    scale = args.scale
    width = int((die[2] - die[0]) / units * scale) + 1
    height = int((die[3] - die[1]) / units * scale) + 1
    pixels = bytearray(width * height * 3)

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    # Cell density, one grey level per cell count in a pixel
    counts = {}
    for x, y in cells:
        key = (int(x / units * scale), int(y / units * scale))
        counts[key] = counts.get(key, 0) + 1
    for (x, y), count in counts.items():
        level = min(255, 110 + 50 * count)
        paint(x, y, x, y, (level, level, level))

    # Partitions as outlines, memories filled
    for master, x, y in macros:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        x0, y0 = x / units * scale, y / units * scale
        x1, y1 = x0 + sizes[master][0] * scale, y0 + sizes[master][1] * scale
        if master.startswith("fakeregfile"):
            paint(x0, y0, x1, y1, (200, 170, 60))
        else:
            paint(x0, y0, x1, y0, (60, 140, 200))
            paint(x0, y1, x1, y1, (60, 140, 200))
            paint(x0, y0, x0, y1, (60, 140, 200))
            paint(x1, y0, x1, y1, (60, 140, 200))

    # Gcells over capacity in red, brighter with more tracks over
    total = 0
    if args.congestion:
        for (x0, y0, x1, y1), overflow in read_congestion(args.congestion):
            total += overflow
            paint(x0 * scale - 1, y0 * scale - 1, x1 * scale + 1, y1 * scale + 1, (255, max(0, 120 - 30 * overflow), 0))
    write_png(args.out, width, height, pixels)
    print(f"congestion map: {len(cells)} cells, {len(macros)} macros, overflow {total} tracks, {width} x {height} px, {args.out}")


if __name__ == "__main__":
    main()
