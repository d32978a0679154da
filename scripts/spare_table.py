#!/usr/bin/env python3
# Spare gate table

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEF_FOLDER = "build/platform/asap7/lef"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef"]
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
TIE = re.compile(r"^tie\d+$")
NOT_LOGIC = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK")
SWAPPED = {"E", "W", "FE", "FW"}
MACRO_MARGIN = 4.0
REGFILE_MARGIN = (20.0, 6.0)
CLUSTER_SPREAD = 20.0

failures = []


def check(ok, text):
    print(f"{'pass' if ok else 'FAIL'}: {text}", flush=True)
    if not ok:
        failures.append(text)


def project_path(path):
    try:
        return str(Path(path).resolve().relative_to(Path.cwd().resolve()))
    except ValueError:
        return str(path)


def read_lefs(paths):
    """Size, full class and pin directions of every macro."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and not macro["class"]:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return masters


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"spare_table: no {name} section in the DEF")
    return match.group(2)


def read_layout(path, masters):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("spare_table: the DEF gives no UNITS")
    dbu = int(units.group(1))

    # Read the rows, whose outline is the core
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))
    if not rows:
        sys.exit("spare_table: the DEF has no ROW")
    core = tuple(value / dbu for value in (min(r[0] for r in rows), min(r[1] for r in rows),
                                            max(r[2] for r in rows), max(r[3] for r in rows)))

    # Read every placed component as a box in um
    pattern = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = pattern.match(statement)
        if not match:
            sys.exit(f"spare_table: COMPONENTS statement not understood: {statement[:120]}")
        name, master, x, y, orient = match.groups()
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"spare_table: {name} is a {master}, which no LEF holds")
        width, height = masters[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        left, bottom = int(x) / dbu, int(y) / dbu
        components[name.replace("\\", "")] = {"master": master, "box": (left, bottom, left + width, bottom + height)}

    # Read the connections of the nets that touch a spare
    nets = {}
    for statement in section(text, "NETS").split(";"):
        if "spare_" not in statement:
            continue
        words = statement.split()
        if not words or words[0] != "-":
            continue
        members = []
        index = 2
        while index + 3 < len(words) + 1 and words[index] == "(":
            members.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        nets[words[1].replace("\\", "")] = members
    return dbu, core, components, nets


def keep_outs(core, components, masters):
    """The keep-outs of the spare placement: macros, the rows beside the register files, the tile RAM channel."""
    boxes = []
    channel_top = core[3]
    for name, entry in components.items():
        if not masters[entry["master"]]["class"].startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = entry["box"]
        boxes.append((f"{name} plus {MACRO_MARGIN:g} um", (x0 - MACRO_MARGIN, y0 - MACRO_MARGIN,
                                                          x1 + MACRO_MARGIN, y1 + MACRO_MARGIN)))
        if entry["master"].startswith("fakeregfile"):
            dx, dy = REGFILE_MARGIN
            boxes.append((f"rows beside {name}", (x0 - dx, y0 - dy, x1 + dx, y1 + dy)))
        if entry["master"] == "fakeram_256x64":
            channel_top = min(channel_top, y0)
    boxes.append(("south channel under the tile RAMs", (core[0], core[1], core[2], channel_top)))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def short_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def list_table(caption, header, rows, widths):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines


def damage(source, target, masters):
    """Write a copy with one spare gate moved into the rows beside a register file."""
    text = Path(source).read_text()
    dbu, core, components, nets = read_layout(source, masters)
    regfile = sorted(name for name, entry in components.items() if entry["master"].startswith("fakeregfile"))
    spares = sorted(name for name in components if SPARE.match(name) and not TIE.match(SPARE.match(name).group(2)))
    if not regfile or not spares:
        sys.exit("spare_table: the DEF has no register file or no spare gate to move")
    x0, y0, x1, y1 = components[regfile[0]]["box"]

    # Aim above the middle of the macro, past its own margin but inside the rows beside it, on a row
    row = 0.27
    x = (x0 + x1) / 2
    y = round((y1 + (MACRO_MARGIN + REGFILE_MARGIN[1]) / 2) / row) * row

    # Move a gate of the nearest cluster, so that only the keep-out check trips
    def distance(name):
        box = components[name]["box"]
        return abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
    moved_name = min(spares, key=distance)
    text, moved = re.subn(rf"(\n\s*- {re.escape(moved_name)} \S+ \+ PLACED \( )-?\d+ -?\d+( \))",
                          rf"\g<1>{round(x * dbu)} {round(y * dbu)}\g<2>", text, count=1)
    if moved != 1:
        sys.exit(f"spare_table: could not move {moved_name}")
    Path(target).write_text(text)
    print(f"spare_table: wrote {target} with {moved_name} moved to ({x:.3f}, {y:.3f}) um, "
          f"in the rows beside {regfile[0]}")


def main():
    parser = argparse.ArgumentParser(description="Check the spare gates of a layout and write their table.")
    parser.add_argument("def_file")
    parser.add_argument("--run", help="run whose layout this is, as the table's caption names it")
    parser.add_argument("--lef", action="append", help=f"LEF files (default: the layout's, from {LEF_FOLDER})")
    parser.add_argument("--out", default="doc/generated/spares.rst")
    parser.add_argument("--damage", metavar="COPY", help="write a damaged copy of the DEF and stop")
    args = parser.parse_args()
    masters = read_lefs(args.lef or [f"{LEF_FOLDER}/{name}" for name in LEFS])
    if args.damage:
        damage(args.def_file, args.damage, masters)
        return 0
    if not args.run:
        parser.error("the table needs --run")

    # Read the layout
    source = project_path(args.def_file)
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    print(f"spare_table: {source}, sha256 {digest[:16]}", flush=True)
    dbu, core, components, nets = read_layout(args.def_file, masters)
    print(f"spare_table: {len(components):,} components, core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} "
          f"{core[3]:.3f} um", flush=True)

    # Group the spares by cluster
    clusters = defaultdict(list)
    for name in sorted(components):
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)].append(name)
    spare_count = sum(len(names) for names in clusters.values())
    check(spare_count > 0, f"{spare_count} spare cells in {len(clusters)} clusters")
    if not spare_count:
        print("spare_table: no spare cell in the layout, no table written")
        return 1

    # Index the pins of the spares by net
    pin_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net

    # Check the ties of each gate input and that no output drives anything
    untied = []
    driving = []
    for cluster, names in clusters.items():
        for name in names:
            master = masters[components[name]["master"]]
            for pin, direction in master["pins"].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = pin_net.get((name, pin))
                if direction == "INPUT":
                    drivers = [inst for inst, each in nets.get(net, [])
                               if inst in components and masters[components[inst]["master"]]["pins"].get(each) == "OUTPUT"]
                    own = [inst for inst in drivers if SPARE.match(inst) and SPARE.match(inst).group(1) == cluster
                           and TIE.match(SPARE.match(inst).group(2))]
                    if net is None or len(drivers) != 1 or len(own) != 1:
                        untied.append(f"{name}/{pin} on {net or 'no net'}")
                elif direction == "OUTPUT" and net is not None:
                    others = [member for member in nets[net] if member != (name, pin)]
                    tie_loads = TIE.match(SPARE.match(name).group(2)) and all(
                        SPARE.match(inst) and SPARE.match(inst).group(1) == cluster for inst, _ in others)
                    if others and not tie_loads:
                        driving.append(f"{name}/{pin} drives {len(others)} pins on {net}")
    check(not untied, f"every spare gate input is on a tie of its own cluster"
          f"{'' if not untied else ', not ' + ', '.join(untied[:4])}")
    check(not driving, f"no spare gate output drives anything and no tie reaches outside its cluster"
          f"{'' if not driving else ', but ' + ', '.join(driving[:4])}")

    # Check the keep-outs
    zones = keep_outs(core, components, masters)
    inside = [f"{name} in the {zone}" for names in clusters.values() for name in names
              for zone, box in zones if overlaps(components[name]["box"], box)]
    check(not inside, f"no spare lies in any of the {len(zones)} keep-outs"
          f"{'' if not inside else ', but ' + ', '.join(inside[:4])}")

    # Measure each cluster
    table = []
    spare_area = 0.0
    widest = 0.0
    for cluster, names in sorted(clusters.items()):
        boxes = [components[name]["box"] for name in names]
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        spare_area += area
        widest = max(widest, x1 - x0, y1 - y0)
        check(x1 - x0 <= CLUSTER_SPREAD and y1 - y0 <= CLUSTER_SPREAD,
              f"cluster {cluster}: {len(names)} cells in {x1 - x0:.3f} x {y1 - y0:.3f} um")
        types = Counter(short_name(components[name]["master"]) for name in names)
        table.append([str(int(cluster)), f"{(x0 + x1) / 2:.3f}", f"{(y0 + y1) / 2:.3f}",
                      f"{x1 - x0:.3f} x {y1 - y0:.3f}", str(len(names)), f"{area:.2f}",
                      ", ".join(f"{count} {kind}" for kind, count in types.items())])

    # Measure the logic area, spares left out
    logic_area = sum((entry["box"][2] - entry["box"][0]) * (entry["box"][3] - entry["box"][1])
                     for name, entry in components.items()
                     if not masters[entry["master"]]["class"].startswith(NOT_LOGIC) and not SPARE.match(name))
    share = 100 * spare_area / logic_area
    print(f"spare_table: {spare_count} spare cells, {spare_area:.2f} um2, {share:.2f}% of {logic_area:.2f} um2 "
          f"of logic, widest cluster {widest:.3f} um", flush=True)
    if failures:
        print(f"spare_table: {len(failures)} checks failed, no table written")
        return 1

    # Write the table
    run = f"run {args.run}"
    table.append(["Total", "", "", "", str(spare_count), f"{spare_area:.2f}",
                  f"{share:.2f} % of the {logic_area:,.2f} um2 of logic cells"])
    lines = [f".. Generated by scripts/spare_table.py from {source} (layout of {run}, sha256 {digest[:16]}).",
             ".. Do not edit: run the script again when the layout changes.", "",
             f"The layout holds {len(clusters)} clusters of spare gates, each gate input held low by a tie cell "
             "of its own cluster and each output left open. Positions are in um from the die's south-west corner.",
             ""]
    lines += list_table(f"Spare gate clusters ({run})",
                        ["Cluster", "Centre x (um)", "Centre y (um)", "Box (um)", "Cells", "Area (um2)", "Cells by type"],
                        table, [7, 9, 9, 13, 6, 8, 48])
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(line.rstrip() for line in lines) + "\n")
    print(f"spare_table: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
