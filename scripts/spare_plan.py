#!/usr/bin/env python3
"""Spare-cell fabric plan"""

import argparse
import bisect
import collections
import math
import re
import sys

# Cells of one cluster: function, master, count and the tie of each input.
# lo0 feeds the flops and the clock gate, lo1 the gates, hi the NAND2 inputs.
CLUSTER = [
    ("sdfh", "SDFHx1_ASAP7_75t_R", 2, {"CLK": "lo0", "D": "lo0", "SE": "lo0", "SI": "lo0"}),
    ("icg", "ICGx1_ASAP7_75t_R", 1, {"CLK": "lo0", "ENA": "lo0", "SE": "lo0"}),
    ("xor2", "XOR2x2_ASAP7_75t_R", 1, {"A": "lo1", "B": "lo1"}),
    ("oa21", "OA21x2_ASAP7_75t_R", 1, {"A1": "lo1", "A2": "lo1", "B": "lo1"}),
    ("ao21", "AO21x1_ASAP7_75t_R", 1, {"A1": "lo1", "A2": "lo1", "B": "lo1"}),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2, {"A": "hi", "B": "hi"}),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2, {"A": "lo1", "B": "lo1"}),
    ("inv4", "INVx4_ASAP7_75t_R", 1, {"A": "lo1"}),
    ("buf2", "BUFx2_ASAP7_75t_R", 1, {"A": "lo1"}),
    ("inv1", "INVx1_ASAP7_75t_R", 2, {"A": "lo1"}),
]
TIES = [
    ("tielo", "TIELOx1_ASAP7_75t_R", "L", ["lo0", "lo1"]),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", "H", ["hi"]),
]
REGISTER = re.compile(r"^(SDF|DFF|DLL)")
FREE = re.compile(r"^(FILLER|DECAP)")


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


def read_def(path):
    design = {"rows": [], "components": [], "blockages": [], "die": None}
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = list(zip(points[0::2], points[1::2]))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                design["rows"].append((int(fields[3]), int(fields[4]), fields[5], int(fields[7]), int(fields[11])))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("END COMPONENTS") or line.startswith("END BLOCKAGES"):
                section = None
            elif line.startswith("NETS"):
                break
            elif section == "components":
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", pending.replace("\n", " "))
                if not match:
                    sys.exit(f"spare_plan: unparsed component: {pending.strip()[:120]}")
                design["components"].append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
                pending = ""
            elif section == "blockages" and "PLACEMENT" in line:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                design["blockages"].append(points[-4:])
    if design["die"] is None or not design["rows"] or not design["components"]:
        sys.exit(f"spare_plan: {path} lacks a die area, rows or components")
    return design


class Rows:
    """Free sites of each row, as sorted lists of [start, end) site intervals"""

    def __init__(self, design, sizes):
        self.dbu = design["dbu"]
        self.step = design["rows"][0][4]
        segments = collections.defaultdict(list)
        self.rows = {}
        for x0, y, orient, sites, step in design["rows"]:
            if step != self.step or x0 % step:
                sys.exit(f"spare_plan: row at y {y} is off the site grid")
            segments[y].append((x0 // step, x0 // step + sites))
            self.rows[y] = {"x0": 0, "orient": orient, "step": step}
        for y, spans in segments.items():
            spans.sort()
            gaps = [(0, spans[0][0])] + [(end, start) for (_, end), (start, _) in zip(spans, spans[1:])] + [(spans[-1][1], 10 ** 9)]
            self.rows[y]["used"] = gaps
        self.row_height = sorted(self.rows)[1] - sorted(self.rows)[0]
        used = collections.defaultdict(list)
        for name, master, x, y, orient in design["components"]:
            if FREE.match(master):
                continue
            width, height = sizes[master]
            self.block(used, x, y, round(width * self.dbu), round(height * self.dbu))
        for x_low, y_low, x_high, y_high in design["blockages"]:
            self.block(used, x_low, y_low, x_high - x_low, y_high - y_low)
        for y, intervals in used.items():
            self.rows[y]["used"].extend(intervals)
        self.free = {}
        for y, row in self.rows.items():
            spans = sorted(row["used"])
            free = []
            end = 0
            for start, stop in spans:
                if start > end:
                    free.append([end, start])
                end = max(end, stop)
            self.free[y] = free

    def block(self, used, x, y, width, height):
        for row_y, row in self.rows.items():
            if row_y + self.row_height <= y or row_y >= y + height:
                continue
            start = (x - row["x0"]) // row["step"]
            stop = -(-(x + width - row["x0"]) // row["step"])
            used[row_y].append((start, stop))

    def take(self, y, start, sites):
        for interval in self.free[y]:
            if interval[0] <= start and start + sites <= interval[1]:
                self.free[y].remove(interval)
                if interval[0] < start:
                    self.free[y].append([interval[0], start])
                if start + sites < interval[1]:
                    self.free[y].append([start + sites, interval[1]])
                self.free[y].sort()
                return
        raise ValueError("sites taken twice")

    def room(self, x, y, half, long_run):
        """Free site area in a box of HALF about (x, y), and the free runs of LONG_RUN sites or more"""
        area = 0
        runs = 0
        for row_y, free in self.free.items():
            if abs(row_y + self.row_height / 2 - y) > half:
                continue
            low = math.floor((x - half) / self.step)
            high = math.ceil((x + half) / self.step)
            index = max(bisect.bisect_right(free, [low, 10 ** 9]) - 1, 0)
            while index < len(free) and free[index][0] < high:
                start, stop = free[index]
                overlap = min(stop, high) - max(start, low)
                if overlap > 0:
                    area += overlap
                    runs += overlap >= long_run
                index += 1
        return area, runs

    def nearest(self, x, y, sites, reach_x, reach_y):
        """Place of a cell of SITES whose centre lies nearest (x, y), within a box of reaches"""
        best = None
        for row_y, free in self.free.items():
            centre_y = row_y + self.row_height / 2
            if abs(centre_y - y) > reach_y:
                continue
            row = self.rows[row_y]
            for low, high in free:
                if high - low < sites:
                    continue
                ideal = round((x - row["x0"]) / row["step"] - sites / 2)
                start = min(max(ideal, low), high - sites)
                centre_x = row["x0"] + (start + sites / 2) * row["step"]
                cost = abs(centre_x - x) + abs(centre_y - y)
                if abs(centre_x - x) > reach_x:
                    continue
                if best is None or cost < best[0]:
                    best = (cost, row_y, start, centre_x, centre_y)
        return best


def inside_die(die, x, y):
    """Point in the die's rectilinear polygon"""
    crossings = 0
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        if x1 == x2 and min(y1, y2) <= y < max(y1, y2) and x < x1:
            crossings += 1
    return crossings % 2 == 1


def outside_macros(macros, x, y, margin):
    """Move a point that lies on a macro to the nearer side of the macros abutting it"""
    spans = sorted((x_low, x_high) for x_low, y_low, x_high, y_high in macros if y_low <= y <= y_high)
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    for low, high in merged:
        if low <= x <= high:
            return low - margin if x - low < high - x and low - margin > 0 else high + margin
    return x


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, default=15.0, help="lattice pitch in um")
    parser.add_argument("--target", type=float, default=24.0, help="distance from a register to a cluster's furthest cell that adds a cluster, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    rows = Rows(design, sizes)
    step = rows.step
    print(f"spare_plan: {len(design['components'])} components, {len(rows.rows)} rows")

    registers = []
    macros = []
    for name, master, x, y, orient in design["components"]:
        width, height = sizes[master]
        if REGISTER.match(master):
            registers.append((name, x + width * dbu / 2, y + height * dbu / 2))
        if master.startswith("fakeram"):
            macros.append((x, y, x + width * dbu, y + height * dbu))
    print(f"spare_plan: {len(registers)} registers, {len(macros)} macros")

    # Lattice of cluster sites, a pitch apart on alternate lattice rows, so
    # that no point of the die is further than one pitch from a site
    pitch = round(args.pitch * dbu)
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    anchors = []
    for j in range(int((max(ys) - min(ys)) / pitch) + 2):
        for i in range(int((max(xs) - min(xs)) / pitch) + 2):
            if (i + j) % 2:
                continue
            x = min(xs) + pitch / 2 + i * pitch
            y = min(ys) + pitch / 2 + j * pitch
            if not inside_die(design["die"], x, y):
                continue
            x = outside_macros(macros, x, y, pitch / 4)
            if any(abs(x - ax) + abs(y - ay) < pitch / 2 for ax, ay, _ in anchors):
                continue
            anchors.append((x, y, "lattice"))
    print(f"spare_plan: {len(anchors)} lattice sites at a pitch of {args.pitch} um")

    cells = [(function, master, index, ties) for function, master, count, ties in CLUSTER for index in range(count)]
    cells += [(function, master, index, {}) for function, master, _, nets in TIES for index in range(len(nets))]
    cells.sort(key=lambda cell: -sizes[cell[1]][0])

    clusters = []

    # Move a site to the nearest place within 15 um that has room for a
    # cluster in a compact group, twice its sites free within 4 um and
    # runs for its flops
    cluster_sites = sum(round(sizes[cell[1]][0] * dbu / step) for cell in cells)
    long_run = max(round(sizes[cell[1]][0] * dbu / step) for cell in cells)
    half = 4 * dbu
    offsets = sorted(((dx, dy) for dx in range(-15, 16) for dy in range(-15, 16) if abs(dx) + abs(dy) <= 15),
                     key=lambda offset: (abs(offset[0]) + abs(offset[1]), offset))

    def roomy(x, y):
        roomiest = None
        for dx, dy in offsets:
            area, runs = rows.room(x + dx * dbu, y + dy * dbu, half, long_run)
            if area >= 2 * cluster_sites and runs >= 2:
                return x + dx * dbu, y + dy * dbu, True
            if roomiest is None or area > roomiest[0]:
                roomiest = (area, x + dx * dbu, y + dy * dbu)
        return roomiest[1], roomiest[2], False

    def build(anchor_x, anchor_y, origin):
        name = f"c{len(clusters):03d}"
        placed = []
        for function, master, index, ties in cells:
            sites = round(sizes[master][0] * dbu / step)
            # Widen the search only where the rows near the site are full,
            # as in the channels between the macros
            for reach_x, reach_y in ((6, 6), (8, 12), (12, 20)):
                best = rows.nearest(anchor_x, anchor_y, sites, reach_x * dbu, reach_y * dbu)
                if best is not None:
                    break
            if best is None:
                sys.exit(f"spare_plan: no room for {master} near ({anchor_x / dbu:.1f}, {anchor_y / dbu:.1f})")
            _, row_y, start, centre_x, centre_y = best
            rows.take(row_y, start, sites)
            row = rows.rows[row_y]
            placed.append({
                "instance": f"spare_{name}_{function}_{index}", "master": master, "function": function,
                "x": row["x0"] + start * row["step"], "y": row_y, "orient": row["orient"],
                "centre": (centre_x, centre_y), "ties": ties,
            })
        clusters.append({"name": name, "anchor": (anchor_x, anchor_y), "origin": origin, "cells": placed})

    # A lattice site with no room within 15 um is left to the clusters
    # added below
    skipped = 0
    for x, y, origin in anchors:
        x, y, room = roomy(x, y)
        if room:
            build(x, y, origin)
        else:
            skipped += 1
    print(f"spare_plan: {len(clusters)} lattice clusters, {skipped} lattice sites without room left out")

    # A cluster's place is the centre of its cells' bounding box, and its
    # spread the furthest of its cells from there
    def centre(cluster):
        xs = [cell["centre"][0] for cell in cluster["cells"]]
        ys = [cell["centre"][1] for cell in cluster["cells"]]
        return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    # A register's reach to a cluster is its distance to the cluster's
    # furthest cell, so that every function of the cluster lies within it
    def reach(x, y, cluster):
        return max(abs(x - cell["centre"][0]) + abs(y - cell["centre"][1]) for cell in cluster["cells"])

    best = [min(reach(x, y, cluster) for cluster in clusters) for _, x, y in registers]

    def worst():
        index = max(range(len(registers)), key=lambda item: best[item])
        return best[index], registers[index]

    # Add a cluster around each register still beyond the target, its cells
    # as near the register as the free sites allow, until one that is added
    # does not bring its register within it
    distance, register = worst()
    while distance > args.target * dbu:
        print(f"spare_plan: {register[0]} lies {distance / dbu:.1f} um from a cluster's furthest cell, a cluster is added there")
        build(register[1], register[2], "added")
        best = [min(value, reach(x, y, clusters[-1])) for value, (_, x, y) in zip(best, registers)]
        if reach(register[1], register[2], clusters[-1]) > args.target * dbu:
            print(f"spare_plan: the added cluster's furthest cell lies {reach(register[1], register[2], clusters[-1]) / dbu:.1f} um from it, no more are added")
            break
        distance, register = worst()
    distance, register = worst()
    centres = [centre(cluster) for cluster in clusters]
    nearest = max(min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for _, x, y in registers)
    spread = max(abs(cell["centre"][0] - centre(cluster)[0]) + abs(cell["centre"][1] - centre(cluster)[1])
                 for cluster in clusters for cell in cluster["cells"])
    print(f"spare_plan: {len(clusters)} clusters, worst register distance {nearest / dbu:.2f} um to a cluster's centre "
          f"and {distance / dbu:.2f} um to its furthest cell ({register[0]}), widest cluster spread {spread / dbu:.2f} um")

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/spare_plan.py from {args.def_file}\n")
        out.write(f"# pitch_um {args.pitch} target_um {args.target} clusters {len(clusters)} worst_distance_um {nearest / dbu:.2f} "
                  f"worst_furthest_cell_um {distance / dbu:.2f} spread_um {spread / dbu:.2f}\n")
        for cluster in clusters:
            centre_x, centre_y = centre(cluster)
            out.write(f"cluster\t{cluster['name']}\t{centre_x / dbu:.3f}\t{centre_y / dbu:.3f}\t{cluster['origin']}\n")
            for cell in cluster["cells"]:
                out.write(f"cell\t{cell['instance']}\t{cell['master']}\t{cell['x'] / dbu:.3f}\t{cell['y'] / dbu:.3f}\t{cell['orient']}\n")
            for tie_function, tie_master, tie_pin, nets in TIES:
                for index, net in enumerate(nets):
                    out.write(f"net\tspare_{cluster['name']}_{net}\tspare_{cluster['name']}_{tie_function}_{index}\t{tie_pin}\n")
            for cell in cluster["cells"]:
                for pin, net in sorted(cell["ties"].items()):
                    out.write(f"pin\tspare_{cluster['name']}_{net}\t{cell['instance']}\t{pin}\n")
    print(f"spare_plan: wrote {args.out}")


if __name__ == "__main__":
    main()
