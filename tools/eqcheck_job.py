#!/usr/bin/env python3
"""eqcheck job files and netlist copies"""

import argparse
import os
import re
import sys


def quoted(value):
    return "'" + value.replace("'", "''") + "'"


def listed(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def write_job(args):
    # eqcheck refuses inputs in its working folder and paths through links,
    # so every input must lie in a real folder below it
    work = os.path.realpath(args.work)
    inputs = [args.golden, args.netlist] + [path for path in (args.boxes, args.stages) if path]
    for path in inputs:
        real = os.path.realpath(os.path.join(work, path))
        if os.path.dirname(real) == work or not real.startswith(work + os.sep):
            sys.exit(f"eqcheck_job: {path} must lie in a folder below {work}")
        if not os.path.exists(real):
            sys.exit(f"eqcheck_job: {real} not found")
    for library in args.liberty:
        if not os.path.isfile(library):
            sys.exit(f"eqcheck_job: library {library} not found")

    golden = [args.golden] + ([args.boxes] if args.boxes else [])
    netlist = [args.netlist] + ([args.boxes] if args.boxes else [])
    lines = [
        "input_paths:",
        f"  - {listed(golden)}",
        f"  - {listed(netlist)}",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(args.liberty)}",
    ]
    # Paired registers name every point that differs, where a free search
    # ends with no answer on a netlist that differs
    if args.paired:
        lines.append("registers: paired")
    else:
        lines += ["mode: replace", "golden_x: free"]
    if args.reference_cells:
        lines.append("coarse_cells: true")
    lines.append(f"clock: {listed(args.clock)}")

    # With clk and tck the pulse guards cannot hold, so they are off, and
    # glitches and crossings stay unchecked here
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = []
        for entry in args.constant:
            name, _, value = entry.partition("=")
            if not name or value not in ("0", "1"):
                sys.exit(f"eqcheck_job: constant {entry} must be NAME=0 or NAME=1")
            pairs.append(f"{name}: {value}")
        lines.append("constants: {" + ", ".join(pairs) + "}")
    if args.stages:
        lines.append(f"hints: {listed([args.stages])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {args.output}")


def strip_ports(args):
    """Copy a flat netlist with the named outputs turned into inner wires"""
    with open(args.netlist) as source:
        text = source.read()
    match = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
    if not match:
        sys.exit(f"eqcheck_job: no module {args.top} with a port list in {args.netlist}")
    ports = [port.strip() for port in match.group(1).split(",")]
    for name in args.port:
        if name not in ports:
            sys.exit(f"eqcheck_job: {name} is not a port of {args.top} in {args.netlist}")
    kept = [port for port in ports if port not in args.port]
    header = text[match.start():match.start(1)] + ",\n    ".join(kept) + text[match.end(1):match.end()]
    body = text[match.end():]
    for name in args.port:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"\1wire\2" + name + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {name} in {args.netlist}")

    # Drop instances without connections (taps, fill), which have no
    # function in the libraries
    dropped = 0
    if args.drop_unconnected:
        body, dropped = re.subn(r"^[ \t]*[A-Za-z_][\w$]*[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\(\s*\)[ \t]*;[ \t]*\n", "", body, flags=re.M)
    with open(args.output, "w") as copy:
        copy.write(text[:match.start()] + header + body)
    print(f"eqcheck_job: wrote {args.output} without {' '.join(args.port)}, {dropped} unconnected instances left out")


def mutate(args):
    """Give the first instance of one master another, in place"""
    with open(args.netlist) as source:
        text = source.read()
    text, count = re.subn(r"^(\s*)" + re.escape(args.source_master) + r"(\s)", r"\g<1>" + args.target_master + r"\2",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck_job: no instance of {args.source_master} in {args.netlist}")
    with open(args.netlist, "w") as copy:
        copy.write(text)
    print(f"eqcheck_job: first {args.source_master} in {args.netlist} is now {args.target_master}")


def main():
    parser = argparse.ArgumentParser(description="Job files for eqcheck, and netlist copies for its jobs")
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job", help="write a job file")
    job.add_argument("--work", required=True, help="folder in which eqcheck runs")
    job.add_argument("--golden", required=True, help="golden design, relative to the working folder")
    job.add_argument("--boxes", help="ports of the black boxes, relative to the working folder")
    job.add_argument("--netlist", required=True, help="candidate netlist, relative to the working folder")
    job.add_argument("--reference-cells", action="store_true", help="the golden is a reference of word-level cells")
    job.add_argument("--stages", help="synthesis stages, relative to the working folder")
    job.add_argument("--top", default="mpatx")
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[], metavar="NAME=0|1")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, required=True, help="wall budget in seconds")
    job.add_argument("--paired", action="store_true", help="pair registers one to one by name")
    job.add_argument("-o", "--output", required=True)
    job.set_defaults(run=write_job)

    strip = commands.add_parser("strip-ports", help="copy a netlist without some outputs")
    strip.add_argument("--netlist", required=True)
    strip.add_argument("--top", default="mpatx")
    strip.add_argument("--port", action="append", required=True)
    strip.add_argument("--drop-unconnected", action="store_true", help="leave out instances without connections")
    strip.add_argument("-o", "--output", required=True)
    strip.set_defaults(run=strip_ports)

    change = commands.add_parser("mutate", help="give the first instance of a master another master, for a bad case")
    change.add_argument("--netlist", required=True)
    change.add_argument("--from", dest="source_master", required=True)
    change.add_argument("--to", dest="target_master", required=True)
    change.set_defaults(run=mutate)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
