#!/usr/bin/env python3
# Layout stage summary

import argparse
import re
from pathlib import Path

# Stage summaries in flow order, with the logs whose run times count towards each
STAGES = [
    ("place", "3_5_place_dp", ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"]),
    ("cts", "4_1_cts", ["4_1_cts"]),
    ("grt", "5_1_grt", ["5_1_grt"]),
    ("route", "5_2_route", ["5_2_route", "5_3_fillcell"]),
    ("finish", "6_final", ["6_report", "6_1_merge"]),
]
ECO = [
    ("eco", "6_0_eco_after", ["6_0_eco"]),
    ("eco final", "6_final", ["6_report", "6_1_merge"]),
]
SETUP_GROUPS = ["core_clk", "fabric_clk", "asynchronous", "path delay"]
HOLD_GROUPS = ["core_clk", "fabric_clk", "asynchronous"]


def read_summary(path):
    """Slack by check and group, and the cell line."""
    found = {}
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        match = re.match(r"(setup|hold)\s+(\w+)\s+(.+?)\s+WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s+failing\s+(\d+)", line)
        if match:
            check, _, group, worst, total, failing = match.groups()
            found[check, group] = (float(worst), float(total), int(failing))
            continue
        match = re.match(r"cells (\d+)\s+cell area ([\d.]+) um2\s+utilization ([\d.]+) %", line)
        if match:
            found["cells"] = (int(match.group(1)), float(match.group(2)), float(match.group(3)))
    return found


def seconds(logs, names):
    total = 0.0
    for name in names:
        path = logs / f"{name}.log"
        if not path.exists():
            continue
        text = path.read_text()
        match = re.search(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)", text)
        if match:
            hours, minutes, rest = match.groups()
            total += int(hours or 0) * 3600 + int(minutes) * 60 + float(rest)
        elif match := re.search(r"^eco: (\d+) s in all", text, re.M):
            total += float(match.group(1))
    return total


def overflow(log):
    """Total overflow in the last congestion report of a global route log."""
    if not log.exists():
        return None
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", log.read_text(), re.M)
    return int(totals[-1]) if totals else None


def violations(report):
    if not report.exists():
        return None
    return sum(1 for line in report.read_text().splitlines() if line.startswith("violation type"))


def row(name, summary, extra, time):
    def cell(check, group):
        if (check, group) not in summary:
            return "-"
        worst, total, failing = summary[check, group]
        return f"{worst:.1f}/{total:.0f}"

    cells, area, use = summary.get("cells", (0, 0.0, 0.0))
    setup = [cell("setup", group) for group in SETUP_GROUPS]
    hold = [cell("hold", group) for group in HOLD_GROUPS]
    return [name] + setup + hold + [extra.get("overflow", "-"), extra.get("drc", "-"), str(cells), f"{area:.0f}",
                                    f"{use:.1f}", f"{time:.0f}"]


def main():
    parser = argparse.ArgumentParser(description="Print slack, overflow, violations, area and run time of each layout stage.")
    parser.add_argument("reports", type=Path, help="reports folder of the layout, above base/")
    parser.add_argument("logs", type=Path, help="logs folder of the layout, above base/")
    args = parser.parse_args()

    heading = ["stage"] + [f"setup {g}" for g in SETUP_GROUPS] + [f"hold {g}" for g in HOLD_GROUPS] + \
              ["overflow", "DRC", "cells", "area um2", "util %", "time s"]
    rows = []
    for variant, stages in (("base", STAGES), ("eco", ECO)):
        reports, logs = args.reports / variant, args.logs / variant
        for name, summary_name, log_names in stages:
            summary = read_summary(reports / f"{summary_name}_summary.txt")
            if summary is None:
                continue
            extra = {}
            if name == "grt":
                extra["overflow"] = str(overflow(logs / "5_1_grt.log"))
            if name == "route":
                extra["drc"] = str(violations(reports / "5_route_drc.rpt"))
            if name == "eco":
                extra["drc"] = str(violations(reports / "6_0_eco_drc.rpt"))
            rows.append(row(name, summary, extra, seconds(logs, log_names)))

    print("Slack in ps as WNS/TNS, setup at the slow corner and hold at the fast one")
    widths = [max(len(line[i]) for line in [heading] + rows) for i in range(len(heading))]
    for line in [heading] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)))


if __name__ == "__main__":
    main()
