#!/usr/bin/env python3
"""Spare-cell fabric check"""

import argparse
import collections
import os
import re
import sys

# Expected contents of every cluster: function, master and count. The ties
# are the last two; every other cell is a spare whose inputs they hold.
CLUSTER = [
    ("sdfh", "SDFHx1_ASAP7_75t_R", 2),
    ("icg", "ICGx1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x2_ASAP7_75t_R", 1),
    ("oa21", "OA21x2_ASAP7_75t_R", 1),
    ("ao21", "AO21x1_ASAP7_75t_R", 1),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("inv4", "INVx4_ASAP7_75t_R", 1),
    ("buf2", "BUFx2_ASAP7_75t_R", 1),
    ("inv1", "INVx1_ASAP7_75t_R", 2),
    ("tielo", "TIELOx1_ASAP7_75t_R", 2),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", 1),
]
EXPECTED = {function: (master, count) for function, master, count in CLUSTER}
TIES = {"tielo": "lo", "tiehi": "hi"}
# Spare flops and clock gates, whose clock pin must be held by a tie
CLOCKED = {"sdfh": "CLK", "icg": "CLK"}

SPARE_NAME = re.compile(r"^spare_(c\d{3,})_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_(c\d{3,})_(lo\d+|hi)$")
REGISTER = re.compile(r"^(SDF|DFF|DLL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG)")
NOT_CELL_AREA = re.compile(r"^(FILLER|DECAP|TAPCELL)")
POWER_NETS = {"VDD", "VSS"}
SHARE_PCT = (1.0, 2.0)
PLAN_FIELDS = {"cluster": 5, "cell": 6, "net": 4, "pin": 4}

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEADER_END = re.compile(r"(?:^|\s)[+;](?=\s|$)")
NET_USE = re.compile(r"\+\s+USE\s+(\w+)")


class Fatal(Exception):
    """A check that cannot go on"""


def say(message):
    print(f"spare_check: {message}", flush=True)


def read_plan(path):
    """Cluster names and the header figures of the plan"""
    if not os.path.isfile(path):
        raise Fatal(f"plan {path} not found")
    plan = {"clusters": [], "pitch_um": None, "header_clusters": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                pitch = re.search(r"\bpitch_um (\S+)", line)
                clusters = re.search(r"\bclusters (\S+)", line)
                try:
                    if pitch:
                        plan["pitch_um"] = float(pitch.group(1))
                    if clusters:
                        plan["header_clusters"] = int(clusters.group(1))
                except ValueError:
                    raise Fatal(f"{path}:{number}: unparsed header line: {line[:120]}")
                continue
            fields = line.split("\t")
            if PLAN_FIELDS.get(fields[0]) != len(fields):
                raise Fatal(f"{path}:{number}: unparsed line: {line[:120]}")
            if fields[0] == "cluster":
                plan["clusters"].append(fields[1])
    if plan["pitch_um"] is None:
        raise Fatal(f"{path} has no pitch_um in its header")
    if not plan["clusters"]:
        raise Fatal(f"{path} lists no clusters")
    return plan


def read_lefs(paths):
    """Class, size and pins (direction and use) of every macro"""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Fatal(f"LEF {path} not found")
        name = macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    macro = macros[name] = {"class": None, "size": None, "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = macro = pin = None
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    macro["pins"][pin][words[0].lower()] = words[1]
                elif pin is None and words[0] == "CLASS" and len(words) >= 2:
                    macro["class"] = words[1]
                elif pin is None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
    if not macros:
        raise Fatal("no macros in the LEF files")
    return macros


def read_chains(path):
    """Instances of the scan chain file"""
    if not os.path.isfile(path):
        raise Fatal(f"scan chain file {path} not found")
    instances = set()
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if "instance" not in fields or "chain" not in fields:
                    raise Fatal(f"{path}:{number}: header {fields} has no chain and instance columns")
                header = fields
                continue
            if len(fields) != len(header):
                raise Fatal(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            instances.add(fields[header.index("instance")])
    if header is None or not instances:
        raise Fatal(f"{path} has no header or no chain elements")
    return instances


def read_used(path):
    """Spare cells that the edit list of a metal change connects"""
    if not os.path.isfile(path):
        raise Fatal(f"edit list {path} not found")
    used = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not all(fields):
                raise Fatal(f"{path}:{number}: unparsed edit: {line[:120]}")
            instance = fields[0].lstrip("\\")
            if instance.startswith("spare_"):
                used.add(instance)
    if not used:
        raise Fatal(f"the edit list {path} names no spare cell")
    return used


def read_def(path, label, keep, nets):
    """Stream a DEF once: components, and with NETS the nets and special nets
    that touch a spare cell. KEEP(name, master) says which components keep
    their placement."""
    if not os.path.isfile(path):
        raise Fatal(f"{label} DEF {path} not found")
    design = {
        "dbu": None, "masters": {}, "master_count": collections.Counter(), "placed": {},
        "declared": {}, "read": collections.Counter(), "sections": set(), "ended": False,
        "nets": {}, "special": [], "clock_nets": 0,
    }
    section = None
    pending = []
    state = None
    header = []
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["dbu"] = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    if section in design["sections"]:
                        raise Fatal(f"{path}:{number}: a second {section} section")
                    design["declared"][section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    design["ended"] = True
                    break
                continue
            if line.startswith("END "):
                if line.split()[1:2] != [section] or pending or state is not None:
                    raise Fatal(f"{path}:{number}: unparsed line or unclosed statement at: {line.strip()[:120]}")
                design["sections"].add(section)
                section = None
                if not nets and "COMPONENTS" in design["sections"]:
                    break
                continue
            if section == "COMPONENTS":
                text = line.strip()
                if not text:
                    continue
                pending.append(text)
                if not text.endswith(";"):
                    continue
                statement = " ".join(pending)
                pending = []
                match = COMPONENT.match(statement)
                if not match:
                    raise Fatal(f"{path}:{number}: unparsed component: {statement[:120]}")
                name, master, rest = match.groups()
                design["read"][section] += 1
                design["masters"][name] = master
                design["master_count"][master] += 1
                if keep(name, master):
                    place = PLACEMENT.search(rest)
                    design["placed"][name] = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                continue
            if not nets:
                continue
            # NETS and SPECIALNETS: the connections before the first '+', then
            # the USE keyword anywhere in the statement
            if state == "body":
                if "+ USE " in line:
                    net[2] = NET_USE.search(line).group(1)
                if line.lstrip().startswith("- "):
                    raise Fatal(f"{path}:{number}: net {net[0]} is not closed before the next one")
                if line.rstrip().endswith(";"):
                    finish_net(design, section, net)
                    state = None
                continue
            text = line.strip()
            if not text:
                continue
            if state is None:
                if not text.startswith("- "):
                    raise Fatal(f"{path}:{number}: unparsed line in {section}: {text[:120]}")
                header = [text]
                state = "header"
            else:
                header.append(text)
            joined = " ".join(header)
            cut = HEADER_END.search(joined)
            if not cut:
                continue
            head = joined[:cut.start()]
            tail = joined[cut.start():]
            match = re.match(r"^-\s+(\S+)(.*)$", head)
            if not match or CONNECTION.sub("", match.group(2)).strip():
                raise Fatal(f"{path}:{number}: unparsed net connections: {head[:120]}")
            use = NET_USE.search(tail)
            net = [match.group(1), CONNECTION.findall(match.group(2)), use.group(1) if use else None]
            if joined.endswith(";"):
                finish_net(design, section, net)
                state = None
            else:
                state = "body"
    if section is not None or state is not None:
        raise Fatal(f"{path} ends inside the {section} section")
    needed = ["COMPONENTS"] + (["SPECIALNETS", "NETS"] if nets else [])
    missing = [name for name in needed if name not in design["sections"]]
    if missing:
        raise Fatal(f"{label} DEF {path} has no {' or '.join(missing)} section")
    if nets and not design["ended"]:
        raise Fatal(f"{label} DEF {path} has no END DESIGN")
    if design["dbu"] is None:
        raise Fatal(f"{label} DEF {path} has no UNITS DISTANCE MICRONS")
    for name in needed:
        if design["read"][name] != design["declared"][name]:
            raise Fatal(f"{label} DEF {path}: {name} declares {design['declared'][name]}, {design['read'][name]} read")
    return design


def finish_net(design, section, net):
    design["read"][section] += 1
    name, connections, use = net
    spare = [(instance, pin) for instance, pin in connections if instance.startswith("spare_")]
    if section == "SPECIALNETS":
        design["special"].extend((name, instance, pin) for instance, pin in spare)
        return
    if use == "CLOCK":
        design["clock_nets"] += 1
    if spare:
        if name in design["nets"]:
            raise Fatal(f"net {name} is defined twice")
        design["nets"][name] = (connections, use)


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell fabric of the final DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with the spare cells")
    parser.add_argument("--plan", required=True, help="plan that the spare stage followed")
    parser.add_argument("--start", required=True, help="final DEF of the release the spare stage started from")
    parser.add_argument("--chains", required=True, help="scan chain file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--max-distance", type=float, default=25.0, help="worst register-to-cluster distance, um")
    parser.add_argument("--used", metavar="EDITS", help="edit list of a metal change, whose spare cells are judged as used")
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    report = [f"def {args.def_file}", f"plan {args.plan}", f"start {args.start}", f"chains {args.chains}",
              f"lef {' '.join(args.lef)}"]
    if args.used:
        report.append(f"used {args.used}")
    fails = []
    try:
        run(args, report, fails)
    except Fatal as error:
        fails.append(str(error))
        report.append("")
        report.append("the check stopped at its last fail line below; the items after that one were not checked")
    report.append("")
    for item in fails:
        report.append(f"fail: {item}")
    if fails:
        report.append(f"spare_check: FAIL, {len(fails)} failed items; first: {fails[0]}")
    else:
        report.append("spare_check: PASS")
    text = "\n".join(report) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    sys.exit(1 if fails else 0)


def run(args, report, fails):
    def fail(message):
        fails.append(message)

    plan = read_plan(args.plan)
    say(f"{len(plan['clusters'])} clusters in {args.plan}, pitch {plan['pitch_um']} um")
    if plan["header_clusters"] is not None and plan["header_clusters"] != len(plan["clusters"]):
        fail(f"the plan header says {plan['header_clusters']} clusters, it lists {len(plan['clusters'])}")

    macros = read_lefs(args.lef)
    say(f"{len(macros)} macros in {len(args.lef)} LEF files")
    chained = read_chains(args.chains)
    say(f"{len(chained)} chain elements in {args.chains}")
    used = read_used(args.used) if args.used else set()
    if args.used:
        say(f"{len(used)} spare cells named in {args.used}")

    # Standard-cell area of the start
    start = read_def(args.start, "start", lambda name, master: False, nets=False)
    start_area = 0.0
    for master, count in start["master_count"].items():
        if master not in macros or macros[master]["size"] is None:
            raise Fatal(f"start DEF: master {master} has no size in the LEF files")
        if NOT_CELL_AREA.match(master) or macros[master]["class"] == "BLOCK":
            continue
        width, height = macros[master]["size"]
        start_area += count * width * height
    start_spares = sum(1 for name in start["masters"] if name.startswith("spare_"))
    say(f"start: {start['read']['COMPONENTS']} components, standard-cell area {start_area:.1f} um2")
    if start_spares:
        fail(f"the start DEF {args.start} already holds {start_spares} spare_ components")
    if start_area <= 0:
        raise Fatal(f"the start DEF {args.start} has no standard-cell area")

    # The final DEF, once
    say(f"reading {args.def_file}")
    design = read_def(args.def_file, "final", lambda name, master: name.startswith("spare_") or REGISTER.match(master), nets=True)
    dbu = design["dbu"]
    masters = design["masters"]
    say(f"{design['read']['COMPONENTS']} components, {design['read']['NETS']} nets ({design['clock_nets']} with USE CLOCK), "
        f"{design['read']['SPECIALNETS']} special nets, {len(design['nets'])} nets on spare cells")

    def size(master):
        if master not in macros or macros[master]["size"] is None:
            raise Fatal(f"final DEF: master {master} has no size in the LEF files")
        return macros[master]["size"]

    def cell_centre(name):
        place = design["placed"].get(name)
        if place is None:
            raise Fatal(f"{name} ({masters[name]}) is not placed")
        x, y, orient = place
        width, height = size(masters[name])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x + width * dbu / 2, y + height * dbu / 2)

    # Clusters, their masters and counts
    clusters = collections.defaultdict(lambda: collections.defaultdict(list))
    spare_of = {}
    for name in sorted(design["placed"]):
        if not name.startswith("spare_"):
            continue
        master = masters[name]
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{name} ({master}) is not named spare_<cluster>_<function>_<n>")
            continue
        cluster, function, index = match.group(1), match.group(2), int(match.group(3))
        if function not in EXPECTED:
            fail(f"{name} ({master}) has no expected function {function}")
            continue
        if master != EXPECTED[function][0]:
            fail(f"{name} is {master}, expected {EXPECTED[function][0]}")
        clusters[cluster][function].append(index)
        spare_of[name] = (cluster, function)
    if not clusters:
        raise Fatal(f"no spare clusters in {args.def_file}")
    for cluster in sorted(clusters):
        for function, (master, count) in EXPECTED.items():
            indices = sorted(clusters[cluster].get(function, []))
            if indices != list(range(count)):
                fail(f"cluster {cluster} holds {function} {indices or 'none'}, expected {count} x {master} numbered 0 to {count - 1}")
    say(f"{len(clusters)} clusters, {len(spare_of)} spare and tie cells")
    if len(clusters) != len(plan["clusters"]):
        fail(f"{len(clusters)} clusters in the DEF, the plan lists {len(plan['clusters'])}")
    missing = sorted(set(plan["clusters"]) - set(clusters))
    extra = sorted(set(clusters) - set(plan["clusters"]))
    if missing:
        fail(f"clusters of the plan not in the DEF: {' '.join(missing[:10])}")
    if extra:
        fail(f"clusters in the DEF not in the plan: {' '.join(extra[:10])}")
    for name in sorted(used - set(spare_of)):
        fail(f"the edit list names {name}, which is not a spare cell of the DEF")
    used = {name for name in used if name in spare_of and spare_of[name][1] not in TIES}

    # Pins of the spare cells from the LEF
    def pins(name, direction):
        macro = macros.get(masters[name])
        if macro is None or not macro["pins"]:
            raise Fatal(f"{masters[name]} has no pins in the LEF files")
        return sorted(pin for pin, info in macro["pins"].items()
                      if info["direction"] == direction and info["use"] not in ("POWER", "GROUND"))

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        macro = macros.get(masters.get(instance))
        if macro is None or pin not in macro["pins"]:
            return None
        return macro["pins"][pin]["direction"]

    net_of = {}
    for net, (connections, use) in design["nets"].items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                if (instance, pin) in net_of:
                    fail(f"{instance}/{pin} is on nets {net_of[(instance, pin)]} and {net}")
                net_of[(instance, pin)] = net
                if instance not in masters:
                    fail(f"net {net} names {instance}, which is not a component")

    # Every spare net, once: a net of the change that holds only used cells,
    # a tie net of one cluster, or a spare output alone
    tie_nets = 0
    lone_outputs = 0
    change_nets = 0
    for net, (connections, use) in sorted(design["nets"].items()):
        if all(instance in used for instance, pin in connections if instance.startswith("spare_")):
            change_nets += 1
            if net in POWER_NETS:
                fail(f"used spare cells are on the supply net {net} in NETS")
            if use == "CLOCK":
                unclocked = [f"{instance}/{pin}" for instance, pin in connections
                             if instance in used and CLOCKED.get(spare_of[instance][1]) != pin]
                if unclocked:
                    fail(f"net {net} with USE CLOCK holds used spare pins other than clock pins: {' '.join(unclocked[:4])}")
            elif use not in (None, "SIGNAL"):
                fail(f"net {net} with USE {use} holds used spare cells")
            continue
        own = {spare_of[instance][0] for instance, pin in connections if instance in spare_of}
        if use == "CLOCK":
            fail(f"net {net} with USE CLOCK holds spare cells: "
                 + " ".join(f"{instance}/{pin}" for instance, pin in connections if instance.startswith("spare_")))
        elif use not in (None, "SIGNAL"):
            fail(f"net {net} with USE {use} holds spare cells")
        if net in POWER_NETS:
            fail(f"spare cells are on the supply net {net} in NETS")
        spare_outputs = [(instance, pin) for instance, pin in connections
                         if instance in spare_of and spare_of[instance][1] not in TIES and instance not in used
                         and direction(instance, pin) == "OUTPUT"]
        if spare_outputs:
            if len(connections) > 1:
                fail(f"spare output {spare_outputs[0][0]}/{spare_outputs[0][1]} is on net {net} with {len(connections) - 1} other pins")
            else:
                lone_outputs += 1
            continue
        if len(own) != 1:
            fail(f"net {net} joins spare cells of clusters {' '.join(sorted(own)) or 'none'}")
            continue
        cluster = own.pop()
        outside = [f"{instance}/{pin}" if instance != "PIN" else f"port {pin}" for instance, pin in connections
                   if instance not in spare_of or spare_of[instance][0] != cluster]
        if outside:
            fail(f"net {net} of cluster {cluster} has {len(outside)} pins outside it: {' '.join(outside[:4])}")
        drivers = [(instance, pin) for instance, pin in connections if direction(instance, pin) in ("OUTPUT", "INOUT", "PORT")]
        tie_drivers = [(instance, pin) for instance, pin in drivers if instance in spare_of and spare_of[instance][1] in TIES]
        if len(drivers) != 1 or len(tie_drivers) != 1:
            named = " ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
            fail(f"net {net} of cluster {cluster} is driven by {named}, expected one tie cell of the cluster")
            continue
        tie_nets += 1
        tie = tie_drivers[0][0]
        match = TIE_NET.match(net)
        if not match or match.group(1) != cluster or not match.group(2).startswith(TIES[spare_of[tie][1]]):
            fail(f"tie net {net} of {tie} is not named spare_{cluster}_{TIES[spare_of[tie][1]]}*")
        for instance, pin in connections:
            if (instance, pin) == tie_drivers[0]:
                continue
            if instance in spare_of and (spare_of[instance][1] in TIES or direction(instance, pin) != "INPUT"):
                fail(f"tie net {net} reaches {instance}/{pin}, which is not a spare input")

    # Spare pins on the special nets
    for net, instance, pin in design["special"]:
        info = macros.get(masters.get(instance), {"pins": {}})["pins"].get(pin)
        if info is None or info["use"] not in ("POWER", "GROUND"):
            fail(f"{instance}/{pin} is on the special net {net}")

    def on_tie_net(net):
        connections, use = design["nets"][net]
        return TIE_NET.match(net) or any(spare_of.get(instance, ("", ""))[1] in TIES and direction(instance, pin) == "OUTPUT"
                                         for instance, pin in connections)

    # Every spare input held by a tie, every output alone or unconnected.
    # A used cell has every input off the ties and its output loaded.
    inputs = 0
    outputs_open = 0
    ties_open = []
    clocked = 0
    used_inputs = 0
    for name, (cluster, function) in sorted(spare_of.items()):
        if function in TIES:
            for pin in pins(name, "OUTPUT"):
                if (name, pin) not in net_of:
                    ties_open.append(f"{name}/{pin}")
            continue
        if name in used:
            for pin in pins(name, "INPUT"):
                used_inputs += 1
                net = net_of.get((name, pin))
                if net is None:
                    fail(f"used input {name}/{pin} is unconnected")
                elif on_tie_net(net):
                    fail(f"used input {name}/{pin} is on the tie net {net}")
            for pin in pins(name, "OUTPUT"):
                net = net_of.get((name, pin))
                if net is None:
                    fail(f"used output {name}/{pin} is unconnected")
                    continue
                loads = [(instance, load) for instance, load in design["nets"][net][0]
                         if (instance, load) != (name, pin) and direction(instance, load) in ("INPUT", "INOUT", "PORT")]
                if not loads:
                    fail(f"used output {name}/{pin} is on net {net}, which has no load")
            continue
        for pin in pins(name, "INPUT"):
            inputs += 1
            net = net_of.get((name, pin))
            if net is None:
                fail(f"spare input {name}/{pin} is unconnected")
        for pin in pins(name, "OUTPUT"):
            outputs_open += (name, pin) not in net_of
        if function in CLOCKED:
            clocked += 1
            pin = CLOCKED[function]
            net = net_of.get((name, pin))
            if net is not None:
                connections, use = design["nets"][net]
                tied = any(spare_of.get(instance, ("", ""))[1] in TIES and spare_of[instance][0] == cluster
                           and direction(instance, tie_pin) == "OUTPUT" for instance, tie_pin in connections)
                if use == "CLOCK" or not tied:
                    fail(f"spare clock pin {name}/{pin} is on net {net} (USE {use or 'SIGNAL'}), not on a tie net of {cluster}")
            if name in chained:
                fail(f"spare {masters[name]} {name} is in a scan chain of {args.chains}")
    in_chains = sorted(name for name in chained if name.startswith("spare_") and name not in used)
    if in_chains:
        fail(f"{len(in_chains)} spare_ instances in {args.chains}, the first {in_chains[0]}")
    say(f"{inputs} spare inputs, {tie_nets} tie nets, {outputs_open} spare outputs unconnected, {lone_outputs} on a net of their own")
    if args.used:
        say(f"{len(used)} used cells with {used_inputs} inputs, {change_nets} nets that hold only used spare cells")

    # Register-to-cluster distance
    cells = collections.defaultdict(list)
    for name, (cluster, function) in spare_of.items():
        cells[cluster].append((name, cell_centre(name)))
    places = {}
    spread = (0.0, None)
    for cluster, members in cells.items():
        xs = [point[0] for _, point in members]
        ys = [point[1] for _, point in members]
        places[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        for name, (x, y) in members:
            reach = abs(x - places[cluster][0]) + abs(y - places[cluster][1])
            if reach > spread[0]:
                spread = (reach, cluster)
    registers = [name for name in design["placed"] if not name.startswith("spare_")]
    if not registers:
        raise Fatal(f"no registers (masters SDF*, DFF*, DLL*) in {args.def_file}")
    worst = (-1.0, None, None)
    furthest = (-1.0, None, None)
    place_list = sorted(places.items())
    for name in registers:
        x, y = cell_centre(name)
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in place_list)
        if distance > worst[0]:
            worst = (distance, name, cluster)
        nearby = [other for other, (cx, cy) in place_list if abs(x - cx) + abs(y - cy) <= distance + 2 * spread[0]]
        reach, cluster = min((max(abs(x - px) + abs(y - py) for _, (px, py) in cells[other]), other) for other in nearby)
        if reach > furthest[0]:
            furthest = (reach, name, cluster)
    worst_um = worst[0] / dbu
    furthest_um = furthest[0] / dbu
    say(f"{len(registers)} registers, worst distance {worst_um:.2f} um to a cluster ({worst[1]}, cluster {worst[2]}), "
        f"{furthest_um:.2f} um to every cell of one ({furthest[1]}, cluster {furthest[2]})")
    if worst_um > args.max_distance:
        fail(f"register {worst[1]} lies {worst_um:.2f} um from the nearest cluster {worst[2]}, the limit is {args.max_distance} um")
    if furthest_um > args.max_distance:
        fail(f"register {furthest[1]} lies {furthest_um:.2f} um from the furthest cell of its best cluster {furthest[2]}, the limit is {args.max_distance} um")
    other_sequential = collections.Counter(master for name, master in masters.items()
                                           if SEQUENTIAL.match(master) and not REGISTER.match(master) and name not in spare_of)

    # Spare area against the start's standard-cell area
    spare_area = sum(size(masters[name])[0] * size(masters[name])[1] for name in spare_of)
    share = 100.0 * spare_area / start_area
    say(f"spare area {spare_area:.2f} um2, {share:.3f}% of the start's standard-cell area")
    if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        fail(f"spare area {spare_area:.2f} um2 is {share:.3f}% of the start's {start_area:.1f} um2, outside {SHARE_PCT[0]}% to {SHARE_PCT[1]}%")

    # Report
    ties = sum(1 for cluster, function in spare_of.values() if function in TIES)
    report.append("")
    report.append(f"clusters {len(clusters)} (the plan lists {len(plan['clusters'])})")
    report.append(f"spare_cells {len(spare_of) - ties}")
    report.append(f"tie_cells {ties}")
    report.append(f"spare_area_um2 {spare_area:.3f} (spare and tie cells, LEF sizes)")
    report.append(f"start_cell_area_um2 {start_area:.3f} (start DEF, less fill, decap, tap cells and macros)")
    report.append(f"spare_share_pct {share:.3f} (limits {SHARE_PCT[0]} to {SHARE_PCT[1]})")
    report.append(f"lattice_pitch_um {plan['pitch_um']} (plan header)")
    report.append(f"registers {len(registers)} (masters SDF*, DFF*, DLL*, spares left out)")
    report.append(f"worst_register_distance_um {worst_um:.3f} ({worst[1]} to cluster {worst[2]}; limit {args.max_distance})")
    report.append(f"worst_furthest_cell_um {furthest_um:.3f} ({furthest[1]} to the furthest cell of cluster {furthest[2]}, the cluster whose cells all lie nearest; limit {args.max_distance})")
    report.append(f"widest_spread_um {spread[0] / dbu:.3f} (cluster {spread[1]}, cell centre to cluster place; not judged)")
    report.append(f"spare_inputs {inputs}, all checked for a tie of their own cluster")
    report.append(f"tie_nets {tie_nets}")
    report.append(f"spare_outputs_unconnected {outputs_open}, on a net of their own {lone_outputs}")
    report.append(f"spare_flops_and_clock_gates {clocked}, clock pins checked, checked against {len(chained)} chain elements")
    report.append(f"clock_nets {design['clock_nets']} (USE CLOCK), none may hold {'an unused' if args.used else 'a'} spare cell")
    if ties_open:
        report.append(f"note: {len(ties_open)} tie outputs drive nothing, the first {ties_open[0]}")
    if other_sequential:
        report.append("note: sequential cells not counted as registers: "
                      + ", ".join(f"{master} {count}" for master, count in sorted(other_sequential.items())))
    if args.used:
        report.append(f"used_cells {len(used)} (from {args.used}), {used_inputs} inputs checked off the tie nets, every output checked for a load")
        report.append(f"change_nets {change_nets} (nets that hold only used spare cells; a used clock pin may be on a USE CLOCK net)")
        report.append(f"note: a used spare flop may be in {args.chains}; every unused one is checked to be on no chain, "
                      f"with its SI, SE and CLK pins on tie nets")
        report.append("not checked here: that the used cells' nets are those of the edit list, and the logic they make")
    else:
        report.append(f"note: the chain file is the one written at placement, before the spare stage; in this DEF the spare "
                      f"flops' SI, SE and CLK pins are checked to be on tie nets, which keeps them off every chain")
    report.append("not checked here: timing, routing and DRC of the tie nets, the supply pins of the spare cells "
                  "(they join VDD and VSS through the special nets' wildcard), the tie level of each input, "
                  "and placement legality")
    report.append("")
    report.append("cells of every cluster (each cluster is checked to hold exactly these; one that differs is a fail line below):")
    report.append("| function | master | per cluster |")
    report.append("|----------|--------|-------------|")
    for function, master, count in CLUSTER:
        report.append(f"| {function} | {master} | {count} |")
    report.append(f"| total | | {sum(count for _, _, count in CLUSTER)} |")

    # Fabric left after the change
    if args.used:
        kinds = [function for function, master, count in CLUSTER if function not in TIES]
        left = collections.defaultdict(collections.Counter)
        for name, (cluster, function) in spare_of.items():
            if function not in TIES and name not in used:
                left[cluster][function] += 1
        totals = collections.Counter()
        report.append("")
        report.append("spare cells left per cluster, unused cells by kind:")
        report.append("| cluster | " + " | ".join(kinds) + " | left | used |")
        report.append("|---------|" + "|".join("-" * (len(kind) + 2) for kind in kinds) + "|------|------|")
        for cluster in sorted(clusters):
            row = [left[cluster][kind] for kind in kinds]
            taken = sum(1 for name in used if spare_of[name][0] == cluster)
            totals.update(left[cluster])
            report.append(f"| {cluster} | " + " | ".join(str(value) for value in row) + f" | {sum(row)} | {taken} |")
        report.append("| total | " + " | ".join(str(totals[kind]) for kind in kinds) + f" | {sum(totals.values())} | {len(used)} |")


if __name__ == "__main__":
    main()
