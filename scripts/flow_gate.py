#!/usr/bin/env python3
"""Flow gate on the final layout"""

import argparse
import os
import re
import sys
import tomllib

MODES = ("func", "mbist", "shift", "capture")
CORNERS = ("slow", "fast")
CLOCKS = ("clk", "tck")


class ReportError(Exception):
    pass


def read_figures(path):
    """First word of each line as the key, the rest as its words"""
    if not os.path.isfile(path):
        raise ReportError(f"{path} not found")
    figures = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0].endswith(":"):
                if words:
                    break
                continue
            figures.setdefault(words[0], words[1:])
    return figures


def number(figures, key, path):
    if key not in figures or not figures[key]:
        raise ReportError(f"{path}: no line {key}")
    try:
        return float(figures[key][0])
    except ValueError:
        raise ReportError(f"{path}: {key} is not a number: {' '.join(figures[key])}")


def read_unread_inputs(path):
    """Port names that the sign-off configuration allows as unread inputs"""
    if not os.path.isfile(path):
        raise ReportError(f"{path} not found")
    with open(path, "rb") as config:
        try:
            data = tomllib.load(config)
        except tomllib.TOMLDecodeError as error:
            raise ReportError(f"{path}: {error}")
    names = set()
    for entry in data.get("allow", []):
        if entry.get("what") == "unread_input":
            if not entry.get("reason"):
                raise ReportError(f"{path}: an unread_input entry gives no reason")
            names.update(entry.get("names", []))
    return names


def constraint_findings(path, unread):
    """Lines of the report's check_setup section, less the unread inputs that
    the configuration allows. A warning counts only its names that are not
    allowed; a warning whose names don't match its count counts in full."""
    lines = []
    with open(path) as report:
        inside = False
        for line in report:
            if line.rstrip() == "check_setup:":
                inside = True
                continue
            if inside:
                if line.startswith("Startpoint:") or line.startswith("No paths found"):
                    break
                if line.strip():
                    lines.append(line.rstrip())
    findings = []
    index = 0
    while index < len(lines):
        header = re.match(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$", lines[index])
        if header:
            count = int(header.group(1))
            names = []
            index += 1
            while index < len(lines) and lines[index].startswith("  "):
                names.append(lines[index].strip())
                index += 1
            if len(names) != count:
                findings.append(f"{lines[index - len(names) - 1]} ({len(names)} names listed)")
                findings.extend(names)
                continue
            left = [name for name in names if re.sub(r"\[\d+\]$", "", name) not in unread]
            if left:
                findings.append(f"{len(left)} unconstrained endpoints not allowed as unread inputs")
                findings.extend(left)
            continue
        findings.append(lines[index])
        index += 1
    return len(lines), findings


def read_pending(path):
    """Keys of the project's own rows: those whose key has no colon"""
    rows = {}
    if not os.path.isfile(path):
        raise ReportError(f"{path} not found")
    with open(path) as pending:
        for line in pending:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            key, _, reason = stripped.partition(" ")
            if ":" in key:
                continue
            if not reason.strip():
                raise ReportError(f"{path}: row {key} gives no reason")
            rows[key] = reason.strip()
    return rows


def gather(build, unread):
    """(key, passed, detail) for each check"""
    results = []
    route_path = os.path.join(build, "eco", "route_counts.txt")
    route = read_figures(route_path)
    violations = number(route, "router_violations", route_path)
    results.append(("router_drc", violations == 0, f"{violations:.0f} router violations"))
    antennas = number(route, "antenna_violations", route_path)
    results.append(("antenna", antennas == 0, f"{antennas:.0f} antenna violations"))

    final_path = os.path.join(build, "final", "final_checks.txt")
    final = read_figures(final_path)
    unplaced = number(final, "unplaced_cells", final_path)
    faults = number(final, "placement_faults", final_path)
    results.append(("placement", unplaced == 0 and faults == 0,
                    f"{unplaced:.0f} unplaced cells, check_placement {'failed' if faults else 'clean'}"))
    floating = number(final, "floating_supply_pins", final_path)
    results.append(("supply_pins", floating == 0, f"{floating:.0f} supply pins off their net"))
    grid = number(final, "grid_faults", final_path)
    results.append(("power_grid", grid == 0, f"{grid:.0f} supply nets fail check_power_grid"))
    unrouted = number(final, "unrouted_nets", final_path)
    results.append(("unrouted", unrouted == 0, f"{unrouted:.0f} nets without wire"))

    for mode in MODES:
        path = os.path.join(build, "final", f"timing_{mode}.txt")
        timing = read_figures(path)
        lines = number(timing, "check_setup_lines", path)
        section, findings = constraint_findings(path, unread)
        if section != lines:
            raise ReportError(f"{path}: check_setup_lines {lines:.0f}, but the check_setup section has {section}")
        results.append((f"constrained/{mode}", not findings,
                        f"check_setup prints {lines:.0f} lines, {len(findings)} left once the allowed unread inputs are taken out"))
        for corner in CORNERS:
            setup = number(timing, f"setup_wns_ps_{corner}", path)
            tns = number(timing, f"setup_tns_ps_{corner}", path)
            results.append((f"setup/{mode}/{corner}", setup >= 0, f"WNS {setup:.1f} ps, TNS {tns:.1f} ps"))
            hold = number(timing, f"hold_wns_ps_{corner}", path)
            tns = number(timing, f"hold_tns_ps_{corner}", path)
            results.append((f"hold/{mode}/{corner}", hold >= 0, f"WNS {hold:.1f} ps, TNS {tns:.1f} ps"))
            for clock in CLOCKS:
                key = f"port_skew_ps_{clock}_{corner}"
                if key not in timing:
                    raise ReportError(f"{path}: no line {key}")
                words = timing[key]
                match = re.match(r"(\S+) limit (\S+) over (\d+)", " ".join(words))
                if not match:
                    raise ReportError(f"{path}: unparsed line {key} {' '.join(words)}")
                skew, limit, over = float(match.group(1)), float(match.group(2)), int(match.group(3))
                results.append((f"port_skew/{mode}/{corner}/{clock}", over == 0 and abs(skew) <= limit,
                                f"worst {skew:+.1f} ps against {limit:.1f} ps, {over} port registers over"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with eco/ and final/ reports")
    parser.add_argument("--pending", required=True, help="list of open items; rows whose key has no colon belong to this gate")
    parser.add_argument("--config", required=True, help="sign-off configuration whose [[allow]] entries name the unread inputs")
    parser.add_argument("--report", help="file for the results")
    args = parser.parse_args()

    print(f"flow_gate: reading the reports in {args.build}")
    try:
        pending = read_pending(args.pending)
        unread = read_unread_inputs(args.config)
        results = gather(args.build, unread)
    except (ReportError, OSError) as error:
        print(f"flow_gate: FAIL, {error}")
        return 1

    lines = []
    failed = 0
    waived = 0
    for key, passed, detail in results:
        if passed:
            state = "pass"
        elif key in pending:
            state = "pending"
            waived += 1
            detail += f" (pending: {pending[key]})"
        else:
            state = "FAIL"
            failed += 1
        lines.append(f"{state:8s} {key:32s} {detail}")
    keys = {key for key, _, _ in results}
    for key in sorted(set(pending) - keys):
        lines.append(f"{'stale':8s} {key:32s} pending row matches no check of this gate")
    for key, passed, _ in results:
        if passed and key in pending:
            lines.append(f"{'stale':8s} {key:32s} pending row for a check that passes")
    lines.append(f"{len(results)} checks: {len(results) - failed - waived} pass, {waived} pending, {failed} fail")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    if failed:
        print(f"flow_gate: FAIL, {failed} checks fail")
        return 1
    print("flow_gate: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
