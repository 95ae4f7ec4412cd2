#!/usr/bin/env python3
"""Scan chain balance, length and structure"""

import argparse
import os
import re
import sys

CHAINS = 24
LONGEST = 1000
BALANCE_PCT = 2.0
SYNCHRONIZERS = {"meta": "q", "request": "rst"}
COLUMNS = ["chain", "position", "instance", "master", "edge", "inverting", "polarity",
           "branch", "domain", "x_um", "y_um"]


def fail(message):
    print(f"scan_report: FAIL, {message}")
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != columns:
                    fail(f"{path}: header {header}, expected {columns}")
                continue
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            rows.append(dict(zip(header, fields), line=number))
    if header is None:
        fail(f"{path} has no header")
    return rows


def read_spare_flops(path):
    """Spare flops (instances spare_*, masters SDFH*) of a DEF's COMPONENTS section"""
    if not os.path.isfile(path):
        fail(f"{path} not found")
    flops = []
    section = False
    complete = False
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not section:
                section = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                complete = not pending
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", pending)
            if not match:
                fail(f"{path}:{number}: unparsed component: {pending.strip()[:120]}")
            pending = ""
            if match.group(1).startswith("spare_") and match.group(2).startswith("SDFH"):
                flops.append((match.group(1), match.group(2)))
    if not complete:
        fail(f"{path} has no complete COMPONENTS section")
    return flops


def register_base(instance):
    return re.sub(r"\$.*$", "", instance)


def main():
    parser = argparse.ArgumentParser(description="Report the scan chains and check their targets")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--nonscan", help="sequential cells left out, written by the scan stitch")
    parser.add_argument("--report", help="write the report here as well")
    parser.add_argument("--spares", metavar="DEF", help="DEF whose spare flops are listed, on a chain or on none")
    args = parser.parse_args()

    rows = read_table(args.chains, COLUMNS)
    chains = {}
    for row in rows:
        try:
            index = int(row["chain"])
            position = int(row["position"])
        except ValueError:
            fail(f"{args.chains}:{row['line']}: unparsed chain or position")
        if row["edge"] not in ("rise", "fall", "latch"):
            fail(f"{args.chains}:{row['line']}: unknown edge {row['edge']}")
        chains.setdefault(index, []).append((position, row))
    print(f"scan_report: {len(rows)} elements read from {args.chains}")

    misses = []
    lines = []
    lengths = {}
    latches = 0
    half_cycle = 0
    seen = set()
    for index in sorted(chains):
        elements = [row for position, row in sorted(chains[index], key=lambda entry: entry[0])]
        if [int(row["position"]) for row in elements] != list(range(len(elements))):
            misses.append(f"chain {index} has missing or repeated positions")
        flops = [row for row in elements if row["edge"] != "latch"]
        chain_latches = len(elements) - len(flops)
        latches += chain_latches
        lengths[index] = len(flops)
        for row in flops:
            if row["instance"] in seen:
                misses.append(f"{row['instance']} is in more than one place")
            seen.add(row["instance"])

        # A branch change between rising flops needs a lockup latch between them
        previous = None
        for row in elements:
            if row["edge"] == "latch":
                if previous is None or previous["edge"] == "latch":
                    misses.append(f"chain {index} position {row['position']}: latch without a flop ahead")
                elif row["branch"] != previous["branch"]:
                    misses.append(f"chain {index} position {row['position']}: latch not on its source's clock")
                previous = row
                continue
            if previous is not None and previous["edge"] != "latch" and previous["branch"] != row["branch"]:
                if previous["edge"] == "rise" and row["edge"] == "rise":
                    misses.append(f"chain {index} position {row['position']}: branch change without a lockup latch")
                else:
                    half_cycle += 1
            previous = row

        # A synchronizer's first stage is followed by its second, in the same chain
        for position, row in enumerate(elements):
            match = re.match(r"^(.*)\.(meta|request)$", register_base(row["instance"]))
            if not match:
                continue
            following = elements[position + 1] if position + 1 < len(elements) else None
            expected = f"{match.group(1)}.{SYNCHRONIZERS[match.group(2)]}"
            if following is None or register_base(following["instance"]) != expected:
                after = "the chain end" if following is None else following["instance"]
                misses.append(f"synchronizer stage {row['instance']} is followed by {after}")

        first = elements[0]
        last = elements[-1]
        lines.append(f"| {index:5d} | {len(flops):5d} | {chain_latches:7d} | "
                     f"{float(first['x_um']):7.1f}, {float(first['y_um']):6.1f} | "
                     f"{float(last['x_um']):7.1f}, {float(last['y_um']):6.1f} |")

    count = len(chains)
    if sorted(chains) != list(range(count)):
        misses.append(f"chains are not numbered 0 to {count - 1}")
    shortest = min(lengths.values())
    longest = max(lengths.values())
    imbalance = 100.0 * (longest - shortest) / shortest
    if count != CHAINS:
        misses.append(f"{count} chains, the target is {CHAINS}")
    if longest > LONGEST:
        misses.append(f"longest chain {longest} flops, the limit is {LONGEST}")
    if imbalance > BALANCE_PCT:
        misses.append(f"imbalance {imbalance:.2f}%, the limit is {BALANCE_PCT}%")

    nonscan = []
    if args.nonscan:
        nonscan = read_table(args.nonscan, ["instance", "master", "reason"])
        for row in nonscan:
            if row["instance"] in seen:
                misses.append(f"{row['instance']} is listed as non-scan and in a chain")
            if not row["reason"].startswith("asynchronous reset"):
                misses.append(f"{row['instance']} is left out of scan ({row['reason']})")

    spares = []
    if args.spares:
        spares = read_spare_flops(args.spares)
        print(f"scan_report: {len(spares)} spare flops read from {args.spares}")
        chain_of = {row["instance"]: row["chain"] for row in rows}
        if not spares:
            misses.append(f"no spare flops (spare_*, SDFH*) in {args.spares}")
        # A spare flop that a metal change has stitched in counts on its chain
        stitched = [name for name, master in spares if name in chain_of]

    report = []
    report.append(f"chains {count}")
    report.append(f"scan_flops {len(seen)}")
    report.append(f"shortest_chain {shortest}")
    report.append(f"longest_chain {longest}")
    report.append(f"imbalance_pct {imbalance:.2f}")
    report.append(f"lockup_latches {latches}")
    report.append(f"half_cycle_hops {half_cycle}")
    report.append(f"non_scan_flops {len(nonscan) if args.nonscan else 'not given'}")
    if args.spares:
        report.append(f"spare_flops {len(spares) - len(stitched)} on no chain, {len(stitched)} on a chain (from {args.spares})")
    report.append("")
    report.append("| chain | flops | latches | first element (um) | last element (um) |")
    report.append("|-------|-------|---------|--------------------|-------------------|")
    report.extend(lines)
    if nonscan:
        report.append("")
        report.append("| non-scan flop | cell | reason |")
        report.append("|---------------|------|--------|")
        for row in nonscan:
            report.append(f"| {row['instance']} | {row['master']} | {row['reason']} |")
    if spares:
        report.append("")
        report.append("| spare flop | cell | chain |")
        report.append("|------------|------|-------|")
        for name, master in spares:
            report.append(f"| {name} | {master} | {chain_of.get(name, 'none, spare')} |")
    report.append("")
    for miss in misses:
        report.append(f"miss: {miss}")
    verdict = "PASS" if not misses else f"FAIL, {len(misses)} misses"
    report.append(f"scan_report: {verdict} (targets {CHAINS} chains, at most {LONGEST} flops, "
                  f"within {BALANCE_PCT}% as (longest - shortest) / shortest)")

    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(0 if not misses else 1)


if __name__ == "__main__":
    main()
