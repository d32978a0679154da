#!/usr/bin/env python3
# Timing excerpt for run records

import argparse
import re
import sys
from pathlib import Path


def read_table(path):
    slacks = []
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 7:
                sys.exit(f"timing_summary: {path}:{number}: short slack line")
            slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
        elif fields[0] == "sink":
            if len(fields) < 4:
                sys.exit(f"timing_summary: {path}:{number}: short sink line")
            sinks.setdefault(fields[1], []).append(float(fields[3]))
    if not slacks or not sinks:
        sys.exit(f"timing_summary: {path} has no slack or no clock sink lines")
    return slacks, sinks


def group_slacks(path):
    """Worst slack of each path group in a path report."""
    groups = {}
    group = None
    for line in path.read_text().splitlines():
        match = re.match(r"Path Group: (.+)$", line.strip())
        if match:
            group = match.group(1)
        match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and group:
            groups[group] = min(groups.get(group, float("inf")), float(match.group(1)))
    if not groups:
        sys.exit(f"timing_summary: no path group with a slack in {path}")
    return groups


def worst(slacks, kind, count):
    rows = sorted((s for s in slacks if s[0] == kind and s[1] in ("setup", "hold")), key=lambda s: s[2])
    return rows[:count]


def main():
    parser = argparse.ArgumentParser(description="Print the worst paths and the clock latency of a sign-off run.")
    parser.add_argument("signoff_out", type=Path)
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--grt-log", type=Path, help="global route log, for its final overflow")
    args = parser.parse_args()
    timing = args.signoff_out / "timing"

    # Worst setup at SS and hold at FF in each mode
    for mode in ("func", "shift"):
        for corner, kind in (("SS", "max"), ("FF", "min")):
            slacks, sinks = read_table(timing / mode / corner / "sta.tsv")
            label = "setup" if kind == "max" else "hold"
            print(f"{mode} {corner} worst {label} (ps, endpoint <- startpoint)")
            report = timing / mode / corner / ("setup.rpt" if kind == "max" else "hold.rpt")
            groups = group_slacks(report)
            print("  by path group: " + ", ".join(f"{name} {value * 1000:.1f}" for name, value in sorted(groups.items())))
            for _, _, slack, end, start in worst(slacks, kind, args.paths):
                print(f"  {slack * 1000:7.1f}  {end} <- {start}")
            if mode == "func":
                for clock, values in sorted(sinks.items()):
                    print(f"  {clock}: {len(values)} sinks, latency {min(values) * 1000:.1f} to "
                          f"{max(values) * 1000:.1f} ps, spread {(max(values) - min(values)) * 1000:.1f} ps")

    # Overflow at the end of global route
    if args.grt_log:
        text = args.grt_log.read_text()
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", text, re.M)
        if not totals:
            sys.exit(f"timing_summary: no congestion total in {args.grt_log}")
        horizontal, vertical, total = totals[0]
        print(f"global route overflow: {total} gcell edges ({horizontal} horizontal, {vertical} vertical)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
