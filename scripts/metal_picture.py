#!/usr/bin/env python3
"""Metal-only change picture"""

import argparse
import re

from spare_picture import read_sizes, write_png

BACKGROUND = (255, 255, 255)
CELL = (225, 225, 225)
CELL_EDGE = (210, 210, 210)
SPARE = (250, 190, 120)
USED = (220, 0, 0)
USED_EDGE = (90, 0, 0)
LAYER_COLOURS = {
    "M2": (0, 120, 220),
    "M3": (0, 170, 80),
    "M4": (150, 60, 200),
    "M5": (230, 140, 0),
    "M6": (0, 170, 170),
    "M7": (120, 80, 40),
}
VIA = (0, 0, 0)


def read_design(def_file, nets):
    cells = []
    wires = []
    units = 1000
    section = None
    name = None
    text = []
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                cells.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
        elif section == "nets":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
                text = []
            if name in nets:
                text.append(line)
                if line.rstrip().endswith(";"):
                    wires.extend(parse_wires(" ".join(text), units))
    return cells, wires


def parse_wires(text, units):
    wires = []
    for layer, points, via in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)(\S+)?", text):
        resolved = []
        last = None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
            x = last[0] if x == "*" else int(x) / units
            y = last[1] if y == "*" else int(y) / units
            last = (x, y)
            resolved.append(last)
        if via.startswith("VIA"):
            wires.append(("via", resolved[-1], resolved[-1]))
        elif len(resolved) == 2:
            wires.append((layer, resolved[0], resolved[1]))
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--counts", required=True, help="counts of the metal stage, with used cells and rerouted nets")
    parser.add_argument("--margin", type=float, default=6.0, help="um around the used cells and changed wires")
    parser.add_argument("--scale", type=float, default=16.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    nets = set()
    for line in open(args.counts):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "used":
            used.add(fields[1])
        if len(fields) == 2 and fields[0] == "rerouted":
            nets.add(fields[1])
    if not used or not nets:
        raise SystemExit(f"metal_picture: FAIL, {args.counts} lists no used cell or no rerouted net")

    sizes = read_sizes(args.lef)
    cells, wires = read_design(args.def_file, nets)
    print(f"metal_picture: {len(used)} used cells, {len(nets)} rerouted nets, {len(wires)} wire shapes")

    # Window around the used cells and the changed wires
    points = [(x, y) for name, master, x, y in cells if name in used]
    points += [point for wire in wires for point in wire[1:]]
    x0 = min(x for x, y in points) - args.margin
    y0 = min(y for x, y in points) - args.margin
    x1 = max(x for x, y in points) + args.margin
    y1 = max(y for x, y in points) + args.margin
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    pixels = bytearray(BACKGROUND * (width * height))

    def put(x, y, colour):
        column = int((x - x0) * args.scale)
        row = height - 1 - int((y - y0) * args.scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    def box(left, bottom, right, top, fill, edge):
        for row in range(int((bottom - y0) * args.scale), int((top - y0) * args.scale) + 1):
            for column in range(int((left - x0) * args.scale), int((right - x0) * args.scale) + 1):
                on_edge = row in (int((bottom - y0) * args.scale), int((top - y0) * args.scale)) or \
                    column in (int((left - x0) * args.scale), int((right - x0) * args.scale))
                put(x0 + (column + 0.5) / args.scale, y0 + (row + 0.5) / args.scale, edge if on_edge else fill)

    # Draw the cells, spare cells in orange and used ones in red
    for name, master, x, y in cells:
        if master not in sizes or x > x1 or y > y1:
            continue
        cell_width, cell_height = sizes[master]
        if x + cell_width < x0 or y + cell_height < y0:
            continue
        if name in used:
            continue
        if name.startswith("spare_"):
            fill = SPARE
        else:
            fill = CELL
        box(x, y, x + cell_width, y + cell_height, fill, CELL_EDGE)

    # Draw the rerouted wires by layer, upper layers last, and the vias
    half = 1.0 / args.scale
    for layer in sorted(LAYER_COLOURS):
        for kind, (ax, ay), (bx, by) in wires:
            if kind == layer:
                box(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half,
                    LAYER_COLOURS[layer], LAYER_COLOURS[layer])
    for kind, (ax, ay), _ in wires:
        if kind == "via":
            box(ax - half, ay - half, ax + half, ay + half, VIA, VIA)

    # Draw the used cells on top
    for name, master, x, y in cells:
        if name in used:
            cell_width, cell_height = sizes[master]
            box(x, y, x + cell_width, y + cell_height, USED, USED_EDGE)

    write_png(args.out, width, height, pixels)
    print(f"metal_picture: wrote {args.out}, {width} x {height} pixels, x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um")


if __name__ == "__main__":
    main()
