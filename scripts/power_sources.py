#!/usr/bin/env python3
# Grid feed points at the die edge

import argparse
import sys

from check_floorplan import read_def

# Straps are fed at their ends, M7 on the north and south edges and M6 on the east and west edges
FED = {"M7": "y", "M6": "x"}
INSET = 0.1


def main():
    parser = argparse.ArgumentParser(description="List the ends of the grid's top straps at the die edge as sign-off feed points.")
    parser.add_argument("def_file")
    parser.add_argument("--vsrc", metavar="PREFIX", help="also write PREFIX.NET.vsrc, the same points as sources of "
                        "the router's drop analysis (x, y, size, volts)")
    parser.add_argument("--volts", type=float, default=0.7, help="supply of the drop analysis's sources")
    args = parser.parse_args()

    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = design["die"]
    points = {}
    for net, layer, box in design["special_wires"]:
        if layer not in FED:
            continue
        x0, y0, x1, y1 = box
        ends = []
        if FED[layer] == "y":
            middle = (x0 + x1) / 2 / dbu
            if y0 <= die[1]:
                ends.append((middle, die[1] / dbu + INSET))
            if y1 >= die[3]:
                ends.append((middle, die[3] / dbu - INSET))
        else:
            middle = (y0 + y1) / 2 / dbu
            if x0 <= die[0]:
                ends.append((die[0] / dbu + INSET, middle))
            if x1 >= die[2]:
                ends.append((die[2] / dbu - INSET, middle))
        for x, y in ends:
            points.setdefault(net, set()).add((layer, round(x, 3), round(y, 3)))
    if not points:
        sys.exit(f"power_sources: no M6 or M7 strap of {args.def_file} reaches the die edge")

    for net in sorted(points) if args.vsrc else []:
        volts = args.volts if net == "VDD" else 0.0
        with open(f"{args.vsrc}.{net}.vsrc", "w") as file:
            for layer, x, y in sorted(points[net]):
                file.write(f"{x:.3f},{y:.3f},0.3,{volts}\n")

    print("# Grid feed points, written by scripts/power_sources.py from the final DEF; make signoff compares this copy")
    print("[power]")
    for net in sorted(points):
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sorted(points[net]))
        print(f"sources.{net} = [{entries}]")
    for net in sorted(points):
        counts = {layer: sum(1 for point in points[net] if point[0] == layer) for layer in FED}
        print(f"power_sources: {net}, {counts['M7']} on M7 and {counts['M6']} on M6", file=sys.stderr)


if __name__ == "__main__":
    main()
