#!/usr/bin/env python3
# Failing setup endpoints by path class

import argparse
import re
import sys
from pathlib import Path

# First match wins: class name, start pattern, end pattern
CLASSES = [
    ("reset to handshake", r"^(core_rst_n|fabric_rst_n)$|reset_sync", r"^(desc_ready|axi_\w+valid|axi_\w+ready)$"),
    ("macro outputs", r"u_macro|u_ram\b", r""),
    ("FFT twiddle lookup and partial products", r"u_fft", r"u_multiplier.*_(low|high)\b"),
    ("FFT twiddle multiplier sums", r"u_fft.*u_multiplier", r"u_multiplier.*product"),
    ("FFT butterflies and stage control", r"u_fft", r"u_fft"),
    ("cross-power product", r"u_cross_power", r"u_cross_power.*product_"),
    ("cross-power CORDIC", r"u_cross_power", r"u_cross_power.*cordic"),
    ("cross-power other", r"u_cross_power", r"u_cross_power"),
    ("test select to candidate test", r"u_window_sequencer.*test_(slot|select)", r"u_candidate_test"),
    ("test select to fusion", r"u_window_sequencer.*test_(slot|select)", r"u_fusion"),
    ("candidate test", r"u_candidate_test", r"u_candidate_test"),
    ("fusion", r"u_fusion", r"u_fusion"),
    ("peak tracker loop", r"u_peak_tracker", r"u_peak_tracker"),
    ("peak refinement", r"u_peak_refine", r"u_peak_refine"),
    ("reset copies to control", r"logic_reset", r""),
    ("window function", r"u_window_function", r"u_window_function"),
]


def class_of(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    unit = re.match(r"[^./]+", end)
    return f"other ({unit.group(0) if unit else end})"


def read_synthesis(path):
    """Endpoint lines of the synthesis report: Endpoint END/D, slack S, from START/CLK."""
    ends = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"Endpoint (\S+), slack (-?[0-9.]+), from (\S+)$", line)
        if not match:
            sys.exit(f"timing_classes: {path}:{number}: unread line: {line}")
        end, slack, start = match.groups()
        ends.append((re.sub(r"/(CLK|D)$", "", start).replace("/", "."), re.sub(r"/\w+$", "", end).replace("/", "."),
                     float(slack)))
    return ends


def read_layout(path):
    """Lines of the layout report: clock, slack, start, end."""
    ends = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"timing_classes: {path}:{number}: unread line: {line}")
        ends.append((re.sub(r"/\w+$", "", fields[2]), re.sub(r"/\w+$", "", fields[3]), float(fields[1])))
    return ends


def main():
    parser = argparse.ArgumentParser(description="failing setup endpoints by path class, as a table")
    parser.add_argument("--stage", nargs=3, action="append", required=True, metavar=("NAME", "KIND", "FILE"),
                        help="a stage's report: KIND is synthesis or layout")
    args = parser.parse_args()

    stages = []
    for name, kind, file in args.stage:
        path = Path(file)
        if not path.is_file():
            sys.exit(f"timing_classes: no report {path}")
        if kind not in ("synthesis", "layout"):
            sys.exit(f"timing_classes: the kind is synthesis or layout, not {kind}")
        ends = read_synthesis(path) if kind == "synthesis" else read_layout(path)
        print(f"timing_classes: {name}: {len(ends)} failing endpoints from {path}", file=sys.stderr)
        stages.append((name, ends))

    # Count and worst slack of each class at each stage
    table = {}
    for index, (name, ends) in enumerate(stages):
        for start, end, slack in ends:
            row = table.setdefault(class_of(start, end), [[0, None] for _ in stages])
            cell = row[index]
            cell[0] += 1
            cell[1] = slack if cell[1] is None else min(cell[1], slack)

    order = sorted(table, key=lambda name: min(cell[1] for cell in table[name] if cell[1] is not None))
    header = ["Class"] + [name for name, _ in stages]
    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - " + "\n     - ".join(header))
    for name in order:
        cells = [f"{count}, {worst:+.1f} ps" if count else "0" for count, worst in table[name]]
        print("   * - " + "\n     - ".join([name] + cells))
    totals = [f"{len(ends)}" for _, ends in stages]
    print("   * - " + "\n     - ".join(["all"] + totals))


if __name__ == "__main__":
    main()
