#!/usr/bin/env python3
"""Decoupling-cell plan"""

import argparse
import collections
import re
import sys

import spare_plan

# Largest first; DECAPx2b has other metal and is left out
DECAPS = ["DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1"]
FLAVOURS = ("R", "L", "SL")

# Keep-out around the decap's own M1, twice the M1 spacing, which also
# covers the end-of-line keep-out
M1_KEEPOUT = 0.036

# Reach of a clock buffer, and the registers that mark the shifter
CLOCK_REACH = 2.0
SHIFTER = "u_datapath.u_insert_shifter."


def read_obstructions(lef_files):
    """M1 obstruction rectangles of each decap master, in um"""
    shapes = collections.defaultdict(list)
    for path in lef_files:
        macro = None
        layer = None
        in_obs = False
        for line in open(path):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                macro = match.group(1)
                in_obs = False
            elif re.match(r"\s*OBS", line):
                in_obs = True
            elif re.match(r"\s*END\b", line) and in_obs and not line.strip().startswith("END "):
                in_obs = False
            elif in_obs and (match := re.match(r"\s*LAYER (\S+)", line)):
                layer = match.group(1)
            elif in_obs and layer == "M1" and macro and macro.startswith("DECAP") and (match := re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)):
                shapes[macro].append(tuple(float(value) for value in match.groups()))
    return shapes


def read_nets(path, dbu):
    """M1 shapes of the routed signal nets, and the instances on clock nets"""
    m1 = []
    clock_instances = set()
    via_m1 = (-0.009, -0.011, 0.009, 0.011)
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                break
        net_text = ""
        for line in stream:
            if line.startswith("END NETS"):
                break
            net_text += line
            if not line.rstrip().endswith(";"):
                continue
            if "+ USE CLOCK" in net_text:
                clock_instances.update(re.findall(r"\( (\S+) \S+ \)", net_text.split("+")[0]))
            for statement in re.split(r"\+ ROUTED|\bNEW\b", net_text)[1:]:
                fields = statement.split()
                if not fields or fields[0] != "M1":
                    continue
                points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) (?:-?\d+ )?\)", statement) if x != "*" and y != "*"]
                if re.search(r"\bRECT\b", statement):
                    x0, y0 = points[0]
                    dx1, dy1, dx2, dy2 = [int(value) for value in re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement).groups()]
                    m1.append((x0 + dx1, y0 + dy1, x0 + dx2, y0 + dy2))
                elif re.search(r"\bVIA12\b", statement):
                    x0, y0 = points[-1]
                    m1.append((x0 + via_m1[0] * dbu, y0 + via_m1[1] * dbu, x0 + via_m1[2] * dbu, y0 + via_m1[3] * dbu))
                elif len(points) >= 2 or re.search(r"\bvia|VIA", statement):
                    sys.exit(f"decap_plan: unread M1 statement: {statement.strip()[:120]}")
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    half = 0.009 * dbu
                    m1.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
            net_text = ""
    return m1, clock_instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = spare_plan.read_sizes(args.lef)
    obstructions = read_obstructions(args.lef)
    design = spare_plan.read_def(args.def_file)
    dbu = design["dbu"]
    fillers = [name for name, master, *_ in design["components"] if spare_plan.FREE.match(master)]
    if fillers:
        sys.exit(f"decap_plan: {args.def_file} still holds {len(fillers)} filler or decap cells, such as {fillers[0]}")
    design["blockages"] = []
    rows = spare_plan.Rows(design, sizes)
    step = rows.step
    m1, clock_instances = read_nets(args.def_file, dbu)
    print(f"decap_plan: {len(design['components'])} components, {len(m1)} M1 shapes on signal nets, {len(clock_instances)} instances on clock nets")

    # M1 shapes by row
    row_height = rows.row_height
    shapes_by_row = collections.defaultdict(list)
    for shape in m1:
        for row_y in rows.rows:
            if shape[1] < row_y + row_height and shape[3] > row_y:
                shapes_by_row[row_y].append(shape)

    # Clock buffers, and the box of the shifter's registers
    by_name = {name: (master, x, y) for name, master, x, y, _ in design["components"]}
    clock_buffers = []
    for name in clock_instances:
        if name in by_name and re.match(r"(BUF|INV|CKINV|ICG)", by_name[name][0]):
            master, x, y = by_name[name]
            width, height = sizes[master]
            clock_buffers.append((x, y, x + width * dbu, y + height * dbu))
    shifter = [(x, y) for name, (master, x, y) in by_name.items() if name.startswith(SHIFTER) and spare_plan.REGISTER.match(master)]
    if not clock_buffers or not shifter:
        sys.exit(f"decap_plan: found {len(clock_buffers)} clock buffers and {len(shifter)} shifter registers")
    shifter_box = (min(x for x, _ in shifter), min(y for _, y in shifter), max(x for x, _ in shifter), max(y for _, y in shifter))
    clock_by_row = collections.defaultdict(list)
    reach = CLOCK_REACH * dbu
    for box in clock_buffers:
        for row_y in rows.rows:
            if box[1] - reach < row_y + row_height and box[3] + reach > row_y:
                clock_by_row[row_y].append(box)
    print(f"decap_plan: {len(clock_buffers)} clock buffers, shifter registers within ({', '.join(f'{value / dbu:.1f}' for value in shifter_box)}) um")

    # Flavour of the cell on each side of a gap
    edges = collections.defaultdict(dict)
    for name, master, x, y, _ in design["components"]:
        width, height = sizes[master]
        flavour = master.rsplit("_", 1)[-1]
        if flavour not in FLAVOURS:
            continue
        for row_y in range(y, y + round(height * dbu), round(row_height)):
            edges[row_y][x + round(width * dbu)] = flavour

    def clears(master, x, row_y, orient):
        """The decap's M1, with its keep-out, touches no routed M1"""
        keepout = M1_KEEPOUT * dbu
        for x0, y0, x1, y1 in obstructions[master]:
            if orient == "FS":
                y0, y1 = 0.27 - y1, 0.27 - y0
            box = (x + x0 * dbu - keepout, row_y + y0 * dbu - keepout, x + x1 * dbu + keepout, row_y + y1 * dbu + keepout)
            for shape in shapes_by_row.get(row_y, ()):
                if shape[0] < box[2] and shape[2] > box[0] and shape[1] < box[3] and shape[3] > box[1]:
                    return False
        return True

    def kind(x0, x1, row_y):
        for box in clock_by_row.get(row_y, ()):
            if box[0] - reach < x1 and box[2] + reach > x0:
                return "clock"
        if shifter_box[0] <= x0 <= shifter_box[2] and shifter_box[1] <= row_y <= shifter_box[3]:
            return "shifter"
        return "other"

    # Tile each gap from its west end, the largest decap that clears first,
    # in the flavour of the cell west of it, as the filler takes it
    # The arms part at the inner corner of the L
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    inner = [(x, y) for x, y in design["die"] if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
    if len(inner) != 1:
        sys.exit(f"decap_plan: the die {design['die']} is not an L")
    arm_x = inner[0][0]
    placed = []
    free_sites = collections.Counter()
    decap_sites = collections.Counter()
    refused_m1 = collections.Counter()
    short_sites = collections.Counter()
    kinds = collections.Counter()
    smallest = min(round(sizes[f"{decap}_ASAP7_75t_R"][0] * dbu / step) for decap in DECAPS)
    for row_y in sorted(rows.rows):
        row = rows.rows[row_y]
        for low, high in rows.free[row_y]:
            if high >= 10 ** 8:
                continue
            arm = "west" if low * step < arm_x else "south"
            free_sites[arm] += high - low
            flavour = edges[row_y].get(low * step, "R")
            position = low
            while high - position >= smallest:
                for decap in DECAPS:
                    master = f"{decap}_ASAP7_75t_{flavour}"
                    sites = round(sizes[master][0] * dbu / step)
                    if sites <= high - position and clears(master, position * step, row_y, row["orient"]):
                        break
                else:
                    refused_m1[arm] += 1
                    position += 1
                    continue
                x = position * step
                where = kind(x, x + sites * step, row_y)
                placed.append((f"decap_{len(placed)}", master, x, row_y, row["orient"], where, arm))
                decap_sites[arm] += sites
                kinds[where] += sites
                position += sites
            short_sites[arm] += high - position

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/decap_plan.py from {args.def_file}\n")
        for arm in ("west", "south"):
            share = 100 * decap_sites[arm] / free_sites[arm] if free_sites[arm] else 0
            out.write(f"# arm {arm} free_sites {free_sites[arm]} decap_sites {decap_sites[arm]} share_pct {share:.1f} "
                      f"decap_area_um2 {decap_sites[arm] * step * row_height / dbu / dbu:.1f} refused_m1_sites {refused_m1[arm]} "
                      f"short_gap_sites {short_sites[arm]}\n")
        out.write(f"# sites_by_kind {' '.join(f'{key} {value}' for key, value in sorted(kinds.items()))}\n")
        for name, master, x, y, orient, where, arm in placed:
            out.write(f"decap\t{name}\t{master}\t{x / dbu:.3f}\t{y / dbu:.3f}\t{orient}\t{where}\t{arm}\n")
    for arm in ("west", "south"):
        print(f"decap_plan: {arm} arm, {decap_sites[arm]} of {free_sites[arm]} free sites get decap, "
              f"{refused_m1[arm]} refused for routed M1, {short_sites[arm]} left in gaps under {smallest} sites")
    print(f"decap_plan: {len(placed)} decap cells, sites by kind {dict(kinds)}; wrote {args.out}")


if __name__ == "__main__":
    main()
