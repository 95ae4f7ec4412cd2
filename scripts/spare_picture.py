#!/usr/bin/env python3
"""Spare-cluster picture"""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
MACRO = (150, 150, 150)
REGISTER = (120, 170, 220)
SPARE = (200, 0, 0)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die = None
    dbu = None
    cells = []
    with open(args.def_file) as stream:
        in_components = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(points[0::2], points[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if die is None or dbu is None or not cells:
        sys.exit(f"spare_picture: {args.def_file} lacks a die area, units or components")

    width_um = max(x for x, _ in die) / dbu
    height_um = max(y for _, y in die) / dbu
    width = int(width_um * args.scale) + 1
    height = int(height_um * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(int(y0 * args.scale), 0), min(int(y1 * args.scale) + 1, height)):
            top = height - 1 - row
            for column in range(max(int(x0 * args.scale), 0), min(int(x1 * args.scale) + 1, width)):
                offset = (top * width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # Core of the L, macros, registers, then the spare cells on top
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            crossings = sum(1 for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1])
                            if ax == bx and min(ay, by) <= centre[1] < max(ay, by) and centre[0] < ax)
            if crossings % 2:
                fill(x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu, CORE)
    spares = 0
    for layer in ("macro", "register", "spare"):
        for name, master, x, y in cells:
            width_cell, height_cell = sizes.get(master, (0, 0))
            x0, y0 = x / dbu, y / dbu
            if layer == "macro" and master.startswith("fakeram"):
                fill(x0, y0, x0 + width_cell, y0 + height_cell, MACRO)
            elif layer == "register" and re.match(r"(SDFH|DFF|DLL)", master) and not name.startswith("spare_"):
                fill(x0, y0, x0 + width_cell, y0 + height_cell, REGISTER)
            elif layer == "spare" and name.startswith("spare_"):
                fill(x0 - 0.3, y0 - 0.3, x0 + width_cell + 0.3, y0 + height_cell + 0.3, SPARE)
                spares += 1
    write_png(args.out, width, height, pixels)
    print(f"spare_picture: {spares} spare cells marked, {width} x {height} pixels, wrote {args.out}")


if __name__ == "__main__":
    main()
