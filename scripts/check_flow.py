#!/usr/bin/env python3
"""Holds the routed layout's own reports to zero slack, router markers and overflow, and a clean timing set-up."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatch(key, pattern) for pattern in keys)


def worst_slack(report):
    if not report.exists():
        return None
    values = [float(value) for value in re.findall(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", report.read_text())]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--expected", nargs="*", default=[], help="ports that check_setup may name")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    failures = []

    # SLACK
    for name, report in (("setup", "5_eco_setup.rpt"), ("hold", "5_eco_hold.rpt")):
        slack = worst_slack(args.reports / report)
        if slack is None:
            failures.append(f"flow_slack:{name}: no slack found in {report}")
            continue
        print(f"{name} worst slack {slack:.3f} ns")
        if slack < 0 and not listed(f"flow_slack:{name}", keys):
            failures.append(f"flow_slack:{name}: {slack:.3f} ns")

    # ROUTER MARKERS
    drc = args.reports / "5_eco_drc.rpt"
    if not drc.exists():
        failures.append("flow_drc: no router report")
    else:
        markers = len(re.findall(r"violation type", drc.read_text(), flags=re.IGNORECASE))
        print(f"router markers {markers}")
        if markers and not listed("flow_drc", keys):
            failures.append(f"flow_drc: {markers} markers")

    # GLOBAL-ROUTE OVERFLOW
    # An edge over its adjusted capacity still has free tracks; only one over its full capacity is overflow.
    overflow = args.reports / "5_eco_overflow.rpt"
    if not overflow.exists():
        failures.append("flow_overflow: no overflow report")
    else:
        rows = [line.split() for line in overflow.read_text().splitlines() if line.strip()]
        over = [row for row in rows if len(row) < 3 or row[1] != "full_capacity_overflow" or row[2] != "0"]
        adjusted = [int(row[4]) for row in rows if len(row) > 4 and row[3] == "adjusted_edges"]
        print(f"global routes {len(rows)}, {len(over)} with overflow; last {adjusted[-1] if adjusted else 0} edges over the adjusted capacity")
        if not rows:
            failures.append("flow_overflow: no global route in the report")
        elif over and not listed("flow_overflow", keys):
            failures.append(f"flow_overflow: {' '.join(over[0])}")

    # SLEW, CAPACITANCE AND FANOUT
    electrical = args.reports / "5_eco_electrical.rpt"
    if not electrical.exists():
        failures.append("flow_electrical: no slew and capacitance report")
    else:
        pins = [line.split()[0] for line in electrical.read_text().splitlines() if "VIOLATED" in line]
        print(f"slew, capacitance and fanout violations {len(pins)}")
        if pins and not listed("flow_electrical", keys):
            failures.append(f"flow_electrical: {len(pins)} pins over, first {pins[0]}")

    # TIMING SET-UP
    setup = args.reports / "5_route_check_setup.rpt"
    if not setup.exists():
        failures.append("flow_constrained: no check_setup report")
    else:
        lines = [line for line in setup.read_text().splitlines()
                 if line.strip() and not line.startswith("Warning:") and line.strip() not in args.expected]
        print(f"check_setup lines {len(lines)}")
        if lines and not listed("flow_constrained", keys):
            failures.extend(f"flow_constrained: {line}" for line in lines[:20])

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
