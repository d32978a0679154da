#!/usr/bin/env python3
# Strap ends of the integration notes

import argparse
import re
import sys
from pathlib import Path


def table_rows(text):
    rows = []
    for block in re.split(r"^\s*\* - ", text, flags=re.M)[1:]:
        cells = [block.splitlines()[0].strip()]
        cells += [line.strip()[2:].strip() for line in block.splitlines()[1:] if line.strip().startswith("- ")]
        rows.append(cells)
    return rows


def centres(first, last, pitch_text, count):
    grouped = re.fullmatch(r"([\d.]+) in groups of (\d+), groups on ([\d.]+)", pitch_text)
    if grouped:
        step, size, period = float(grouped.group(1)), int(grouped.group(2)), float(grouped.group(3))
        offsets = [group * period + member * step for group in range(count) for member in range(size)]
    elif re.fullmatch(r"[\d.]+", pitch_text):
        offsets = [index * float(pitch_text) for index in range(count)]
    else:
        raise ValueError(f"unparsed pitch '{pitch_text}'")
    return [round(first + offset, 3) for offset in offsets if first + offset <= last + 0.0005]


def main():
    parser = argparse.ArgumentParser(description="List the supply straps that reach the die edge, from the straps table.")
    parser.add_argument("table", help="straps table (reStructuredText)")
    parser.add_argument("--out", required=True, help="list of straps: net, layer, width and centre in um")
    args = parser.parse_args()

    rows = table_rows(Path(args.table).read_text())
    header, body = rows[0], rows[1:]
    expected = ["Net", "Layer", "Runs", "Straps", "Width (um)", "First centre (um)", "Last centre (um)", "Pitch (um)"]
    if header[:len(expected)] != expected:
        print(f"FAIL: {args.table} has the columns {header}, not {expected}")
        sys.exit(1)

    lines = []
    for cells in body:
        net, layer, runs, count, width, first, last, pitch = cells[:8]
        net = net.strip("`")
        found = centres(float(first), float(last), pitch, int(count))
        if len(found) != int(count) or abs(found[-1] - float(last)) > 0.0005:
            print(f"FAIL: {net} on {layer}: the pitch gives {len(found)} straps ending at {found[-1]:.3f}, "
                  f"the table {count} ending at {last}")
            sys.exit(1)
        print(f"pass: {net} on {layer}, {count} {runs} straps of {width} um from {first} to {last}")
        lines += [f"{net} {layer} {runs} {width} {centre:.3f}" for centre in found]
    if {line.split()[0] for line in lines} != {"VDD", "VSS"}:
        print(f"FAIL: {args.table} does not list straps of both VDD and VSS")
        sys.exit(1)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
