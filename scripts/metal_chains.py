#!/usr/bin/env python3
"""Scan chains of a metal-only change"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import Fatal, read_lefs  # noqa: E402

CHAINS = 24
LONGEST = 1000
BALANCE_PCT = 2.0
COLUMNS = ["chain", "position", "instance", "master", "edge", "inverting", "polarity",
           "branch", "domain", "x_um", "y_um"]
SPARE_FLOP = re.compile(r"^spare_c\d{3,}_sdfh_\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def say(message):
    print(f"metal_chains: {message}", flush=True)


def read_chains(path):
    if not os.path.isfile(path):
        raise Fatal(f"chain list {path} not found")
    comments = []
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                if header is None:
                    comments.append(line)
                continue
            if not line:
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise Fatal(f"{path}: header {fields}, expected {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise Fatal(f"{path}:{number}: {len(fields)} fields, the header has {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                row["chain"] = int(row["chain"])
                row["position"] = int(row["position"])
                row["inverting"] = int(row["inverting"])
                row["polarity"] = int(row["polarity"])
            except ValueError:
                raise Fatal(f"{path}:{number}: unparsed line: {line[:120]}")
            rows.append(row)
    if header is None or not rows:
        raise Fatal(f"{path} has no header or no elements")
    chains = {}
    for row in rows:
        chains.setdefault(row["chain"], []).append(row)
    for index, elements in chains.items():
        elements.sort(key=lambda row: row["position"])
        if [row["position"] for row in elements] != list(range(len(elements))):
            raise Fatal(f"{path}: chain {index} has missing or repeated positions")
    return comments[1:], chains


def read_edits(path):
    if not os.path.isfile(path):
        raise Fatal(f"edit list {path} not found")
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not all(fields):
                raise Fatal(f"{path}:{number}: unparsed edit: {line[:120]}")
            instance, pin, source, target = fields
            edits.append((instance.lstrip("\\"), pin, source, target))
    return edits


def read_def(path):
    """Components (master and place) and the connections of every net"""
    if not os.path.isfile(path):
        raise Fatal(f"DEF {path} not found")
    components = {}
    nets = {}
    declared = {}
    section = None
    dbu = None
    net = None
    heading = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if line.startswith("END "):
                if net is not None:
                    raise Fatal(f"{path}:{number}: net {net} is not closed")
                section = None
                continue
            text = line.strip()
            if section == "COMPONENTS":
                if text.startswith("- "):
                    words = text.split()
                    place = PLACEMENT.search(text)
                    components[words[1]] = (words[2], (int(place.group(1)), int(place.group(2))) if place else None)
                continue

            # Connections run from the net name to the first '+' or ';'
            if text.startswith("- "):
                if net is not None:
                    raise Fatal(f"{path}:{number}: net {net} is not closed before the next one")
                words = text.split()
                net = words[1]
                nets[net] = []
                words = words[2:]
                heading = True
            else:
                words = text.split()
            if heading:
                at = 0
                while at < len(words) and words[at] not in ("+", ";"):
                    if words[at] != "(" or at + 3 >= len(words) or words[at + 3] != ")":
                        raise Fatal(f"{path}:{number}: unparsed connection in net {net}: {text[:120]}")
                    nets[net].append((words[at + 1], words[at + 2]))
                    at += 4
                heading = at == len(words)
            if text.endswith(";"):
                net = None
                heading = False
    if dbu is None or set(declared) != {"COMPONENTS", "NETS"}:
        raise Fatal(f"DEF {path} has no UNITS, COMPONENTS or NETS")
    if len(components) != declared["COMPONENTS"] or len(nets) != declared["NETS"]:
        raise Fatal(f"DEF {path}: {len(components)} components and {len(nets)} nets read, "
                    f"{declared['COMPONENTS']} and {declared['NETS']} declared")
    return dbu, components, nets


def main():
    parser = argparse.ArgumentParser(description="Insert the spare flops that a metal change stitches into the scan chains")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--edits", required=True, help="net edits of the metal change")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the metal change")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="chain list to write")
    args = parser.parse_args()
    try:
        problems = run(args)
    except Fatal as error:
        problems = [str(error)]
    for problem in problems:
        print(f"metal_chains: FAIL, {problem}")
    sys.exit(1 if problems else 0)


def run(args):
    comments, chains = read_chains(args.chains)
    say(f"{sum(len(elements) for elements in chains.values())} elements in {len(chains)} chains read from {args.chains}")

    # Check the polarity rule against the placement list
    for index, elements in chains.items():
        polarity = 0
        for row in elements:
            if row["polarity"] != polarity:
                raise Fatal(f"{args.chains}: chain {index} position {row['position']} has polarity {row['polarity']}, "
                            f"the inverting elements ahead of it give {polarity}")
            polarity ^= row["inverting"]

    edits = read_edits(args.edits)
    stitched = [(instance, target) for instance, pin, source, target in edits if pin == "SI" and SPARE_FLOP.match(instance)]
    say(f"{len(edits)} edits in {args.edits}, {len(stitched)} of them move a spare flop's SI")

    macros = read_lefs(args.lef)
    say(f"reading {args.def_file}")
    dbu, components, nets = read_def(args.def_file)
    say(f"{len(components)} components, {len(nets)} nets")

    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def master(instance):
        if instance not in components:
            raise Fatal(f"{instance} is on a net but not a component of {args.def_file}")
        return components[instance][0]

    def is_output(instance, pin):
        macro = macros.get(master(instance))
        if macro is None or pin not in macro["pins"]:
            raise Fatal(f"{master(instance)} has no pin {pin} in the LEF files")
        return macro["pins"][pin]["direction"] == "OUTPUT"

    def driver(net):
        found = [(instance, pin) for instance, pin in nets[net] if instance != "PIN" and is_output(instance, pin)]
        ports = [("PIN", pin) for instance, pin in nets[net] if instance == "PIN"]
        if len(found) == 1:
            return found[0]
        if not found and len(ports) == 1:
            return ports[0]
        raise Fatal(f"net {net} has {len(found)} cell drivers and {len(ports)} ports")

    def clock_source(net, seen=0):
        """Clock branch (clock gate or port), root port and inversion of a clock net"""
        if seen > 64:
            raise Fatal(f"clock net {net} is not traced to a port within 64 cells")
        instance, pin = driver(net)
        if instance == "PIN":
            return pin, pin, 0
        cell = master(instance)
        if CLOCK_GATE.match(cell):
            branch, root, inverted = clock_source(net_of[(instance, "CLK")], seen + 1)
            return instance, root, inverted
        if BUFFER.match(cell) or INVERTER.match(cell):
            if (instance, "A") not in net_of:
                raise Fatal(f"clock cell {instance} has no input net")
            branch, root, inverted = clock_source(net_of[(instance, "A")], seen + 1)
            return branch, root, inverted ^ bool(INVERTER.match(cell))
        raise Fatal(f"clock net {net} is driven by {cell} {instance}")

    placed = {row["instance"]: row for elements in chains.values() for row in elements}
    problems = []
    pending = list(stitched)
    while pending:
        progress = False
        for instance, target in list(pending):
            inserted, problem = insert(instance, target, chains, placed, components, nets, net_of, driver, master,
                                       clock_source, dbu)
            if inserted:
                pending.remove((instance, target))
                progress = True
            elif problem:
                problems.append(problem)
                pending.remove((instance, target))
                progress = True
        if not progress:
            problems.extend(f"{instance}/SI is not reached from any chain element" for instance, target in pending)
            break
    if problems:
        return problems

    # Renumber and recompute the polarity down every chain
    for index, elements in chains.items():
        polarity = 0
        for position, row in enumerate(elements):
            row["position"] = position
            row["polarity"] = polarity
            polarity ^= row["inverting"]

    # Lengths and balance
    lengths = {index: sum(1 for row in elements if row["edge"] != "latch") for index, elements in sorted(chains.items())}
    for index, length in lengths.items():
        say(f"chain {index}: {length} flops, {len(chains[index]) - length} latches")
    shortest = min(lengths.values())
    longest = max(lengths.values())
    imbalance = 100.0 * (longest - shortest) / shortest
    say(f"{len(lengths)} chains, {sum(lengths.values())} flops, shortest {shortest}, longest {longest}, imbalance {imbalance:.2f}%")
    if sorted(lengths) != list(range(CHAINS)):
        problems.append(f"{len(lengths)} chains, the target is {CHAINS} numbered 0 to {CHAINS - 1}")
    if longest > LONGEST:
        problems.append(f"longest chain {longest} flops, the limit is {LONGEST}")
    if imbalance > BALANCE_PCT:
        problems.append(f"imbalance {imbalance:.2f}%, the limit is {BALANCE_PCT}%")
    if problems:
        return problems

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# Scan chains, written by scripts/metal_chains.py from {args.chains}, {args.edits} and {args.def_file}\n")
        for line in comments:
            handle.write(line + "\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for index, elements in sorted(chains.items()):
            for row in elements:
                handle.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")
    say(f"wrote {args.out}")
    return []


def insert(instance, target, chains, placed, components, nets, net_of, driver, master, clock_source, dbu):
    """Put one spare flop into its chain. Returns (inserted, problem); neither
    when the element ahead of it is another spare flop not placed yet."""
    if instance not in components:
        return False, f"{instance} is not a component of the DEF"
    if instance in placed:
        return False, f"{instance} is already in a chain"
    for pin in ("SI", "QN", "CLK"):
        if (instance, pin) not in net_of:
            return False, f"{instance}/{pin} is unconnected in the DEF"
    si_net = net_of[(instance, "SI")]
    qn_net = net_of[(instance, "QN")]

    # Trace the SI net back through buffers to the element ahead
    net = si_net
    path = [net]
    while True:
        source, pin = driver(net)
        if source == "PIN":
            return False, f"{instance}/SI (net {si_net}) is driven by port {pin}, not by a scan chain element"
        if source in placed:
            break
        if SPARE_FLOP.match(source) and pin == "QN":
            return False, None
        cell = master(source)
        if not BUFFER.match(cell) or (source, "A") not in net_of:
            via = f" through {' '.join(path)}" if len(path) > 1 else ""
            return False, (f"{instance}/SI (net {si_net}{via}) is driven by {cell} {source}/{pin}, "
                           f"not by a scan chain element or a buffer from one")
        net = net_of[(source, "A")]
        path.append(net)
    ahead = placed[source]
    elements = chains[ahead["chain"]]
    at = elements.index(ahead) + 1
    expected = elements[at] if at < len(elements) else None

    # Follow QN forward through buffers to the next SI or the scan output
    reached = []
    queue = [qn_net]
    visited = set()
    while queue:
        net = queue.pop()
        if net in visited:
            continue
        visited.add(net)
        for load, pin in nets[net]:
            if load == instance:
                continue
            if load == "PIN":
                reached.append(f"port {pin}")
            elif load in placed and pin == "SI":
                reached.append(load)
            elif pin == "A" and BUFFER.match(master(load)) and (load, "Y") in net_of:
                queue.append(net_of[(load, "Y")])
    want = expected["instance"] if expected else f"the scan output of chain {ahead['chain']}"
    if len(reached) != 1:
        found = " ".join(reached) if reached else "no chain element or port"
        return False, f"{instance}/QN (net {qn_net}) reaches {found}, expected exactly the SI of {want}"
    if expected is None:
        if not re.match(rf"^port scan_out\\?\[{ahead['chain']}\\?\]$", reached[0]):
            return False, f"{instance}/QN (net {qn_net}) reaches {reached[0]}, expected {want}"
    elif reached[0] != expected["instance"]:
        return False, f"{instance}/QN (net {qn_net}) reaches the SI of {reached[0]}, expected the SI of {want}"
    if si_net != target:
        return False, f"{instance}/SI is on net {si_net} in the DEF, the edit list moves it to {target}"

    # Clock branch, root and edge from the DEF, matched against a neighbouring flop
    neighbour = ahead if ahead["edge"] != "latch" else expected
    branch, root, inverted = clock_source(net_of[(instance, "CLK")])
    edge = "fall" if inverted else "rise"
    if neighbour is not None and (branch, root) != (neighbour["branch"], neighbour["domain"]):
        return False, (f"{instance} is clocked from branch {branch} (root {root}), its neighbour {neighbour['instance']} "
                       f"from {neighbour['branch']} ({neighbour['domain']}); a lockup latch would be needed")
    if components[instance][1] is None:
        return False, f"{instance} is not placed in the DEF"
    x, y = components[instance][1]
    row = {"chain": ahead["chain"], "position": None, "instance": instance, "master": master(instance), "edge": edge,
           "inverting": 1, "polarity": None, "branch": branch, "domain": root,
           "x_um": f"{x / dbu:.3f}", "y_um": f"{y / dbu:.3f}"}
    elements.insert(at, row)
    placed[instance] = row
    say(f"{instance}: chain {ahead['chain']} after {ahead['instance']} (SI on {si_net}), "
        f"before {want} (QN on {qn_net}), branch {branch}, {edge} edge")
    return True, None


if __name__ == "__main__":
    main()
