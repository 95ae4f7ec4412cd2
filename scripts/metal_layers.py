#!/usr/bin/env python3
"""Routed layers of a metal-only change"""

import argparse
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)(?:\s+\d+)?\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)(\S+)?")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


def fail(message):
    print(f"metal_layers: FAIL, {message}")
    sys.exit(1)


# Read each net's wires and vias as (layer, shape) sets
def read_nets(path):
    nets = {}
    units = None
    name = None
    text = []
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
                text = []
            text.append(line.strip())
            if line.rstrip().endswith(";") and name is not None:
                nets[name] = parse_routes(" ".join(text))
                name = None
    if units is None or not nets:
        fail(f"{path} has no units or no NETS section")
    return units, nets


def parse_routes(text):
    shapes = set()
    for layer, points, via in SEGMENT.findall(text):
        coordinates = POINT.findall(points)
        resolved = []
        last = None
        for x, y in coordinates:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            resolved.append(last)
        if via and via.startswith("VIA"):
            shapes.add((via, resolved[-1]))
        elif len(resolved) == 2:
            shapes.add((layer, tuple(sorted(resolved))))
        else:
            shapes.add((layer, tuple(resolved)))
    return shapes


def length(shape):
    points = shape[1]
    if len(points) == 2 and isinstance(points[0], tuple):
        (x0, y0), (x1, y1) = points
        return abs(x1 - x0) + abs(y1 - y0)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--layers", required=True, help="wire and via layers that may change, e.g. M2-M7,VIA12-VIA67")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    allowed = set()
    for group in args.layers.split(","):
        match = re.fullmatch(r"M(\d)-M(\d)", group)
        if match:
            allowed.update(f"M{k}" for k in range(int(match.group(1)), int(match.group(2)) + 1))
            continue
        match = re.fullmatch(r"VIA(\d)(\d)-VIA(\d)(\d)", group)
        if match:
            allowed.update(f"VIA{k}{k + 1}" for k in range(int(match.group(1)), int(match.group(3)) + 1))
            continue
        fail(f"layer group {group} is not understood")

    print(f"metal_layers: reading {args.start}")
    units, start = read_nets(args.start)
    print(f"metal_layers: reading {args.final}")
    _, final = read_nets(args.final)

    # Compare net by net
    changed = sorted(name for name in set(start) | set(final) if start.get(name, set()) != final.get(name, set()))
    before = {}
    after = {}
    added = {}
    removed = {}
    faults = []
    for name in changed:
        old = start.get(name, set())
        new = final.get(name, set())
        for shape in old:
            before[shape[0]] = before.get(shape[0], 0) + length(shape)
        for shape in new:
            after[shape[0]] = after.get(shape[0], 0) + length(shape)
        for shape in new - old:
            added[shape[0]] = added.get(shape[0], 0) + 1
            if not layer_allowed(shape[0], allowed):
                faults.append(f"{name}: {shape[0]} added at {shape[1]}")
        for shape in old - new:
            removed[shape[0]] = removed.get(shape[0], 0) + 1
            if not layer_allowed(shape[0], allowed):
                faults.append(f"{name}: {shape[0]} removed at {shape[1]}")

    # Write the report
    layers = sorted(set(before) | set(after) | set(added) | set(removed), key=layer_order)
    with open(args.report, "w") as report:
        report.write(f"nets_rerouted {len(changed)}\n")
        report.write("layer\tshapes_added\tshapes_removed\twire_before_um\twire_after_um\n")
        for layer in layers:
            report.write(f"{layer}\t{added.get(layer, 0)}\t{removed.get(layer, 0)}\t"
                         f"{before.get(layer, 0) / units:.2f}\t{after.get(layer, 0) / units:.2f}\n")
        for name in changed:
            report.write(f"rerouted {name}\n")
        for fault in faults:
            report.write(f"fault {fault}\n")
    with open(args.report) as report:
        print(report.read(), end="")
    if faults:
        fail(f"{len(faults)} shapes changed outside {args.layers}, first: {faults[0]}")
    print(f"metal_layers: PASS, {len(changed)} nets rerouted, all within {args.layers}")


def layer_allowed(layer, allowed):
    return layer in allowed


def layer_order(layer):
    match = re.match(r"(M|VIA)(\d)", layer)
    return (int(match.group(2)), 0 if match.group(1) == "M" else 1) if match else (99, 0)


if __name__ == "__main__":
    main()
