#!/usr/bin/env python3
"""Floorplan and scan check of a placed MPATX DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 57.0
MACRO_MASTER = "fakeram_256x64"
TAP_MASTER = "TAPCELL_ASAP7_75t_R"
TOP_SIGNAL_LAYER = 7
CHAINS = 24
CHAIN_SPREAD = 0.02
CHAIN_LONGEST = 1000


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "special": [], "nets": {}}
    section = None
    entry = ""
    with open(path) as source:
        for raw in source:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            entry += " " + line
            if not line.endswith(";"):
                continue
            text, entry = entry.strip(), ""
            if section == "COMPONENTS":
                parse_component(design, text)
            elif section == "PINS":
                parse_pin(design, text)
            elif section == "SPECIALNETS":
                design["special"].append(text)
            elif section == "NETS":
                parse_net(design, text)
    return design


def parse_component(design, text):
    words = text.split()
    name, master = words[1], words[2]
    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    location = None
    if placed:
        location = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
    design["components"][name] = (master, location)


def parse_pin(design, text):
    words = text.split()
    name = words[1]
    placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
    shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if placed and shape:
        x, y = int(placed.group(2)), int(placed.group(3))
        box = [int(shape.group(index)) for index in range(2, 6)]
        design["pins"][name] = (x + box[0], y + box[1], x + box[2], y + box[3], shape.group(1))


def parse_net(design, text):
    words = text.split()
    connections = re.findall(r"\( (\S+) (\S+) \)", text)
    design["nets"][words[1]] = connections
    layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
    design.setdefault("net_layers", set()).update(layers)


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def note(self, text):
        print(f"check_floorplan: {text}")
        self.lines.append(text)

    def expect(self, condition, text):
        if condition:
            self.note(f"pass  {text}")
        else:
            self.note(f"FAIL  {text}")
            self.failures.append(text)


def outline_of(die, check):
    box_x = max(x for x, _ in die)
    box_y = max(y for _, y in die)
    if len(die) != 6:
        check.expect(False, f"outline has 6 vertices (found {len(die)})")
        return box_x, box_y
    u_x, u_y = box_x / 4, box_y / 3
    expected = {(0, 0), (box_x, 0), (box_x, box_y / 2), (box_x / 2, box_y / 2), (box_x / 2, box_y), (0, box_y)}
    found = {(x, y) for x, y in die}
    check.expect(abs(u_x - u_y) <= 1 and found == expected,
                 f"outline is the 4u x 3u box without its NE quarter, u = {u_x / 1000:.2f} um")
    return box_x, box_y


def in_notch(x0, y0, x1, y1, box_x, box_y):
    return x1 > box_x / 2 and y1 > box_y / 2 and x0 < box_x and y0 < box_y


def check_signal_layers(settings, design, check):
    text = open(settings).read()
    ranges = re.findall(r"set (signal|clock)_layers M(\d+)-M(\d+)", text)
    check.expect(len(ranges) == 2, "settings name the signal and clock layer ranges")
    for kind, _, top in ranges:
        check.expect(int(top) <= TOP_SIGNAL_LAYER, f"{kind} routing stops at M{top}, limit M{TOP_SIGNAL_LAYER}")
    used = sorted(design.get("net_layers", set()), key=lambda name: int(name[1:]))
    if used:
        check.expect(all(int(name[1:]) <= TOP_SIGNAL_LAYER for name in used), f"routed signal layers {', '.join(used)}")
    else:
        check.note("note  no signal routing in this DEF, so only the settings are checked")


def macro_row_gap(settings, check):
    found = re.findall(r"^set macro_row_gap ([0-9.]+)", open(settings).read(), re.MULTILINE)
    check.expect(len(found) == 1, "settings name the gap between macro rows")
    return float(found[0]) if found else 0.0


def check_macros(design, sizes, gap_um, box_x, box_y, check):
    dbu = design["dbu"]
    macros = {name: entry for name, entry in design["components"].items() if entry[0] == MACRO_MASTER}
    check.expect(len(macros) == 20, f"20 SRAM macros (found {len(macros)})")
    width, height = (round(value * dbu) for value in sizes[MACRO_MASTER])
    rows = defaultdict(list)
    for name, (_, location) in macros.items():
        if location is None:
            check.expect(False, f"macro {name} is placed")
            continue
        x, y, orient = location
        rows[y].append((x, orient, name))
        inside = x + width <= box_x / 2 and y >= 0 and y + height <= box_y
        check.expect(inside, f"macro {name} lies in the western arm")
        check.expect(x == 0 or x >= 14 * dbu, f"macro {name} is flush with the west edge or 14 um from it")
    levels = sorted(rows)
    counts = [len(rows[level]) for level in levels]
    check.expect(counts == [6, 6, 4, 4], f"macro rows south to north hold 6, 6, 4, 4 (found {counts})")
    for index, level in enumerate(levels):
        members = sorted(rows[level])
        if index > 0:
            gap = (level - levels[index - 1] - height) / dbu
            check.expect(abs(gap - gap_um) < 0.05,
                         f"macro row {index + 1} stands {gap:.3f} um above the row below ({gap_um:.2f} um set, within 0.05 um after snapping)")
        for pair in range(len(members) // 2):
            (west_x, west_orient, west), (east_x, east_orient, east) = members[2 * pair:2 * pair + 2]
            gap = (east_x - west_x - width) / dbu
            faces = west_orient == "FN" and east_orient == "N"
            check.expect(faces and 10.0 <= gap <= 12.0,
                         f"row {index + 1} pair {pair + 1} is mirrored with pins facing a {gap:.2f} um channel")
    order = []
    for level in levels:
        for _, _, name in sorted(rows[level]):
            unit = "context" if "context" in name else "snapshot"
            index = [int(value) for value in re.findall(r"\[(\d+)\\?\]", name)]
            order.append((unit, index[-1] if index else -1))
    expected = [("snapshot", bank) for bank in range(8)] + [("context", bank) for bank in range(4)]
    expected += [("snapshot", bank) for bank in range(8, 16)]
    check.expect(order == expected, "macros sit in bank order along the rows, south to north")
    if len(levels) >= 2:
        second = sorted(rows[levels[1]])
        context = [name for _, _, name in second[2:]]
        check.expect(len(context) == 4 and all("context" in name for name in context),
                     "the context banks take the east end of the second row")
    if levels:
        check.expect(levels[1] + height <= box_y / 2 if len(levels) > 1 else False,
                     "the two lower macro rows lie within the southern arm's height")


def check_cells(design, sizes, box_x, box_y, check):
    dbu = design["dbu"]
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unplaced = []
    notch = []
    plain_flops = []
    for name, (master, location) in design["components"].items():
        width, height = sizes.get(master, (None, None))
        if width is None:
            check.expect(False, f"{name} has a known master ({master})")
            continue
        if master == MACRO_MASTER:
            area["macros"] += width * height
        elif master == TAP_MASTER:
            area["taps"] += width * height
        else:
            area["cells"] += width * height
        if re.match(r"DFF[HL]QNx\d", master):
            plain_flops.append(name)
        if location is None:
            unplaced.append(name)
            continue
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if in_notch(x, y, x + width * dbu, y + height * dbu, box_x, box_y):
            notch.append(name)
    core = 0.75 * box_x * box_y / dbu / dbu
    utilization = 100.0 * sum(area.values()) / core
    check.note(f"note  cells {area['cells']:.1f} um2, taps {area['taps']:.1f} um2, macros {area['macros']:.1f} um2, L core {core:.1f} um2")
    check.expect(TARGET_UTILIZATION - 2.0 <= utilization <= TARGET_UTILIZATION + 8.0,
                 f"utilization over the L is {utilization:.2f}%, from {TARGET_UTILIZATION:.0f}% at the start"
                 f" to at most {TARGET_UTILIZATION + 8.0:.0f}% after repair")
    check.expect(not unplaced, f"every cell is placed ({len(unplaced)} unplaced)")
    check.expect(not notch, f"no cell in the NE quarter ({len(notch)} found{', first ' + notch[0] if notch else ''})")
    check.expect(not plain_flops, f"every flop without an asynchronous reset is a scan flop ({len(plain_flops)} plain)")
    return area


def check_rows_and_grid(design, box_x, box_y, check):
    notch_rows = []
    for words in design["rows"]:
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11]) if len(words) > 11 else 0
        if in_notch(x, y, x + count * step, y + 1, box_x, box_y):
            notch_rows.append(words[1])
    check.expect(not notch_rows, f"no row in the NE quarter ({len(notch_rows)} found)")
    shapes = 0
    for text in design["special"]:
        for match in re.finditer(r"(M\d+) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", text):
            half = int(match.group(2)) // 2
            x0, y0 = int(match.group(3)), int(match.group(4))
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            if in_notch(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, box_x, box_y):
                shapes += 1
    check.expect(shapes == 0, f"no supply wire in the NE quarter ({shapes} found)")


def check_pins(design, box_x, box_y, check):
    dbu = design["dbu"]
    corner = box_y / 2
    sides = defaultdict(list)
    for name, (x0, y0, x1, y1, _) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if name.startswith("s_axis_"):
            ok = x0 == 0 and y < corner
            rule = "segment input on the west edge, southern part"
        elif name.startswith("rtx_"):
            ok = x0 == 0 and y > corner
            rule = "retransmit on the west edge, northern part"
        elif name.startswith("m_axis_"):
            ok = x1 == box_x and y < corner
            rule = "FPDU output on the east edge of the southern arm"
        elif name in ("clk", "rst_n"):
            ok = x0 == 0 and abs(y - corner) <= 5 * dbu
            rule = "clk and rst_n on the west edge at the corner's height"
        elif name.startswith("scan_") or name in ("tck", "tms", "tdi", "tdo", "trst_n"):
            ok = y1 == box_y and x < box_x / 2
            rule = "scan and TAP on the north edge of the western arm"
        else:
            ok = False
            rule = "a known port"
        sides[rule].append((name, ok))
    check.expect(len(design["pins"]) > 0, "the DEF has pins")
    for rule, entries in sorted(sides.items()):
        wrong = [name for name, ok in entries if not ok]
        check.expect(not wrong, f"{rule}: {len(entries)} pins{', wrong: ' + ', '.join(wrong[:4]) if wrong else ''}")


def check_chains(design, check, unstitched_ok):
    components = design["components"]
    scan = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    loads = defaultdict(list)
    outputs = {}
    stitched = 0
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads[net].append((instance, pin))
            if instance in scan and pin == "SI":
                stitched += 1
            if instance != "PIN" and pin in ("QN", "Q", "Y"):
                outputs[(instance, pin)] = net
    if not stitched:
        if unstitched_ok:
            check.note(f"note  scan chains not stitched yet: chain count and lengths not checked ({len(scan)} scan flops)")
        else:
            check.expect(False, "scan chains are stitched")
        return

    # Follow each chain from its scan_in port through scan flops, lockup
    # latches and repair buffers to its scan_out port
    def next_hop(net, depth=0):
        candidates = loads.get(net, [])
        for instance, pin in candidates:
            if instance in scan and pin == "SI":
                return instance, 1
        if depth >= 16:
            return None, 0
        for instance, pin in candidates:
            master = components.get(instance, ("", None))[0]
            through = (master.startswith("DLL") and pin == "D") or (re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master) and pin == "A")
            if through:
                output = outputs.get((instance, "Q")) or outputs.get((instance, "Y"))
                if output:
                    found, _ = next_hop(output, depth + 1)
                    if found:
                        return found, 1
        return None, 0

    lengths = []
    visited = set()
    for net, connections in design["nets"].items():
        if not any(instance == "PIN" and pin.startswith("scan_in") for instance, pin in connections):
            continue
        length, current = 0, net
        while True:
            flop, _ = next_hop(current)
            if flop is None or flop in visited:
                break
            visited.add(flop)
            length += 1
            current = outputs.get((flop, "QN"))
            if current is None:
                break
        lengths.append(length)
    check.expect(len(lengths) == CHAINS, f"{CHAINS} scan chains from the scan_in ports (found {len(lengths)})")
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)} within {100 * CHAIN_SPREAD:.0f}%")
        check.expect(max(lengths) <= CHAIN_LONGEST, f"no chain over {CHAIN_LONGEST} flops")
    check.expect(len(visited) == len(scan), f"chains hold all {len(scan)} scan flops (hold {len(visited)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--allow-unstitched", action="store_true")
    parser.add_argument("--report")
    options = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, f"{MACRO_MASTER}.lef"))
    sizes = read_lef_sizes(lefs)

    print(f"check_floorplan: reading {options.def_file}")
    design = read_def(options.def_file)
    check = Check()
    if "die" not in design or "dbu" not in design:
        check.expect(False, "the DEF has units and a die area")
    else:
        box_x, box_y = outline_of(design["die"], check)
        check_signal_layers(options.settings, design, check)
        check_rows_and_grid(design, box_x, box_y, check)
        check_cells(design, sizes, box_x, box_y, check)
        check_macros(design, sizes, macro_row_gap(options.settings, check), box_x, box_y, check)
        check_pins(design, box_x, box_y, check)
        check_chains(design, check, options.allow_unstitched)

    verdict = "FAIL" if check.failures else "PASS"
    check.note(f"{verdict}: {len(check.failures)} failed")
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(check.lines) + "\n")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
