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
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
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


def read_layout(path, masters, every_net=False):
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

    # Read the direction of every port
    ports = {}
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or "DIRECTION" not in words:
            sys.exit(f"spare_table: PINS statement without a direction: {' '.join(words)[:120]}")
        ports[words[1].replace("\\", "")] = words[words.index("DIRECTION") + 1]

    # Read the connections of the nets that touch a spare, or of every net
    nets = {}
    raw_names = {}
    clocks = set()
    for statement in section(text, "NETS").split(";"):
        if not every_net and "spare_" not in statement:
            continue
        words = statement.split()
        if not words or words[0] != "-":
            continue
        members = []
        index = 2
        while index + 3 < len(words) + 1 and words[index] == "(":
            members.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
            index += 4
        name = words[1].replace("\\", "")
        nets[name] = members
        raw_names[name] = words[1]
        if "+ USE CLOCK" in " ".join(words[index:index + 3]):
            clocks.add(name)
    return {"dbu": dbu, "core": core, "components": components, "ports": ports, "nets": nets,
            "raw_names": raw_names, "clocks": clocks}


def role(member, layout, masters):
    """Whether a net member drives the net, loads it, or both."""
    inst, pin = member
    if inst == "PIN":
        direction = layout["ports"].get(pin)
        if direction is None:
            sys.exit(f"spare_table: a net joins port {pin}, which PINS does not hold")
        return {"INPUT": "driver", "OUTPUT": "load"}.get(direction, "both")
    entry = layout["components"].get(inst)
    if entry is None:
        sys.exit(f"spare_table: a net joins {inst}, which COMPONENTS does not hold")
    direction = masters[entry["master"]]["pins"].get(pin)
    return {"OUTPUT": "driver", "INPUT": "load"}.get(direction, "both")


def tie_cluster(inst):
    match = SPARE.match(inst)
    return match.group(1) if match and TIE.match(match.group(2)) else None


def is_tie(inst, layout):
    entry = layout["components"].get(inst)
    return tie_cluster(inst) is not None or (entry is not None and TIE_MASTER.match(entry["master"]))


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


def classify(name, cluster, layout, masters, pin_net):
    """Sort a spare gate as free or used, or say what leaves it neither."""
    inputs = []
    output = None
    for pin, direction in masters[layout["components"][name]["master"]]["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        net = pin_net.get((name, pin))
        members = layout["nets"].get(net, [])
        if direction == "INPUT":
            drivers = [inst for inst, each in members if role((inst, each), layout, masters) != "load"]
            if net is None or not drivers:
                state = "open"
            elif len(drivers) > 1:
                state = f"on {net} with {len(drivers)} drivers"
            elif tie_cluster(drivers[0]) == cluster:
                state = "tied"
            elif is_tie(drivers[0], layout):
                state = f"on the tie net {net} of {drivers[0]}"
            else:
                state = "logic"
            inputs.append((pin, state, net))
        elif direction == "OUTPUT":
            others = [member for member in members if member != (name, pin)]
            loads = [member for member in others if role(member, layout, masters) != "driver"]
            rivals = [member for member in others if role(member, layout, masters) != "load"]
            output = (pin, net, len(loads), len(rivals))
    if output is None or not inputs:
        return "bad", f"{name} has no input or no output in its LEF view"
    pin, net, loads, rivals = output
    states = {state for _, state, _ in inputs}
    if states == {"tied"} and not loads and not rivals:
        return "free", None
    if states == {"logic"} and loads and not rivals:
        return "used", (pin, net, loads)

    # Name the fault
    if "logic" in states and "tied" in states:
        kind = "half-connected"
    elif states == {"logic"} and not loads:
        kind = "connected but its output drives nothing"
    elif rivals:
        kind = "driving a net with another driver"
    elif states == {"tied"}:
        kind = "tied but driving loads"
    else:
        kind = "neither free nor used"
    pins = []
    for each, state, net_name in inputs:
        if state == "logic":
            state = f"on logic net {net_name}"
        elif state == "tied":
            state = "on its own tie"
        pins.append(f"{each} {state}")
    pins.append(f"{pin} open" if net is None else f"{pin} on {net} with {loads} load{'' if loads == 1 else 's'}")
    return "bad", f"{name} is {kind} ({', '.join(pins)})"


def damage_keep_out(text, layout, masters):
    """Move one spare gate into the rows beside a register file."""
    components = layout["components"]
    regfile = sorted(name for name, entry in components.items() if entry["master"].startswith("fakeregfile"))
    spares = sorted(name for name in components if SPARE.match(name) and tie_cluster(name) is None)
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
    dbu = layout["dbu"]
    text, moved = re.subn(rf"(\n\s*- {re.escape(moved_name)} \S+ \+ PLACED \( )-?\d+ -?\d+( \))",
                          rf"\g<1>{round(x * dbu)} {round(y * dbu)}\g<2>", text, count=1)
    if moved != 1:
        sys.exit(f"spare_table: could not move {moved_name}")
    return text, f"{moved_name} moved to ({x:.3f}, {y:.3f}) um, in the rows beside {regfile[0]}"


def damage_half_connected(text, layout, masters):
    """Move one input of a free two-input gate from its tie onto the nearest logic net."""
    components = layout["components"]
    nets = layout["nets"]
    pin_net = {member: net for net, members in nets.items() for member in members}

    # Take the first free gate with two inputs or more
    chosen = None
    for name in sorted(components):
        match = SPARE.match(name)
        if not match or tie_cluster(name) is not None:
            continue
        inputs = sorted(pin for pin, direction in masters[components[name]["master"]]["pins"].items()
                        if direction == "INPUT")
        if len(inputs) >= 2 and classify(name, match.group(1), layout, masters, pin_net)[0] == "free":
            chosen = (name, inputs[0])
            break
    if chosen is None:
        sys.exit("spare_table: the DEF has no free spare gate with two inputs")
    name, pin = chosen
    tie_net = pin_net[(name, pin)]

    # Find the nearest signal net driven by a logic cell
    box = components[name]["box"]

    def distance(inst):
        other = components[inst]["box"]
        return abs(other[0] - box[0]) + abs(other[1] - box[1])
    candidates = []
    for net, members in nets.items():
        if net in layout["clocks"]:
            continue
        drivers = [inst for inst, each in members if inst != "PIN" and role((inst, each), layout, masters) == "driver"]
        if len(drivers) == 1 and not SPARE.match(drivers[0]) and not is_tie(drivers[0], layout):
            candidates.append((distance(drivers[0]), net))
    if not candidates:
        sys.exit("spare_table: the DEF has no logic net")
    logic_net = min(candidates)[1]

    # Cut the pin from its tie net and add it to the logic net
    member = f"( {name} {pin} )"
    text, cut = re.subn(rf" {re.escape(member)}", "", text)
    raw = layout["raw_names"][logic_net]
    text, joined = re.subn(rf"(\n\s*- {re.escape(raw)}) ", rf"\g<1> {member} ", text, count=1)
    if cut != 1 or joined != 1:
        sys.exit(f"spare_table: could not move {name}/{pin} ({cut} cut, {joined} joined)")
    return text, f"{name}/{pin} cut from {tie_net} onto {logic_net}, its other inputs still tied"


def damage(source, target, fault, masters):
    """Write a damaged copy of the DEF."""
    layout = read_layout(source, masters, every_net=fault == "half-connected")
    text = Path(source).read_text()
    if fault == "keep-out":
        text, what = damage_keep_out(text, layout, masters)
    else:
        text, what = damage_half_connected(text, layout, masters)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"spare_table: wrote {target} with {what}")


def main():
    parser = argparse.ArgumentParser(description="Check the spare gates of a layout and write their table.")
    parser.add_argument("def_file")
    parser.add_argument("--run", help="run whose layout this is, as the table's caption names it")
    parser.add_argument("--lef", action="append", help=f"LEF files (default: the layout's, from {LEF_FOLDER})")
    parser.add_argument("--out", default="doc/generated/spares.rst")
    parser.add_argument("--damage", metavar="COPY", help="write a damaged copy of the DEF and stop")
    parser.add_argument("--fault", choices=("keep-out", "half-connected"), default="keep-out",
                        help="damage to make: a spare in a keep-out, or a spare with one input cut from its tie")
    args = parser.parse_args()
    masters = read_lefs(args.lef or [f"{LEF_FOLDER}/{name}" for name in LEFS])
    if args.damage:
        damage(args.def_file, args.damage, args.fault, masters)
        return 0
    if not args.run:
        parser.error("the table needs --run")

    # Read the layout
    source = project_path(args.def_file)
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    print(f"spare_table: {source}, sha256 {digest[:16]}", flush=True)
    layout = read_layout(args.def_file, masters)
    components, nets, core = layout["components"], layout["nets"], layout["core"]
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
        for member in members:
            pin_net[member] = net

    # Sort every gate as free or used
    states = {}
    used = []
    faults = []
    for cluster, names in clusters.items():
        for name in names:
            if tie_cluster(name) is not None:
                continue
            state, detail = classify(name, cluster, layout, masters, pin_net)
            states[name] = state
            if state == "used":
                used.append((name, *detail))
            elif state == "bad":
                faults.append(detail)
    free_count = sum(state == "free" for state in states.values())
    check(not faults, f"every spare gate is free or used, {free_count} free and {len(used)} used"
          f"{'' if not faults else ', but ' + '; '.join(faults[:4])}")

    # Check that each tie feeds only inputs of its own cluster
    holding = Counter()
    stray = []
    for cluster, names in clusters.items():
        for name in names:
            if tie_cluster(name) is None:
                continue
            outputs = [pin for pin, direction in masters[components[name]["master"]]["pins"].items()
                       if direction == "OUTPUT"]
            net = pin_net.get((name, outputs[0])) if len(outputs) == 1 else None
            others = [member for member in nets.get(net, []) if member[0] != name]
            outside = [f"{inst}/{pin}" for inst, pin in others
                       if not (SPARE.match(inst) and SPARE.match(inst).group(1) == cluster and tie_cluster(inst) is None
                               and role((inst, pin), layout, masters) == "load")]
            if len(outputs) != 1 or outside:
                stray.append(f"{name} reaches {', '.join(outside[:3]) or 'no single output'}")
            elif others:
                holding[cluster] += 1
    tie_count = sum(tie_cluster(name) is not None for names in clusters.values() for name in names)
    held = sum(holding.values())
    check(not stray, f"every tie feeds only gates of its own cluster, {held} of {tie_count} "
          f"ties still hold inputs{'' if not stray else ', but ' + ', '.join(stray[:4])}")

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
    free_types = Counter()
    for cluster, names in sorted(clusters.items()):
        boxes = [components[name]["box"] for name in names]
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        spare_area += area
        widest = max(widest, x1 - x0, y1 - y0)
        check(x1 - x0 <= CLUSTER_SPREAD and y1 - y0 <= CLUSTER_SPREAD,
              f"cluster {cluster}: {len(names)} cells in {x1 - x0:.3f} x {y1 - y0:.3f} um")
        free = [name for name in names if states.get(name) == "free"]
        types = Counter(short_name(components[name]["master"]) for name in free)
        free_types.update(types)
        ties = sum(tie_cluster(name) is not None for name in names)
        table.append([str(int(cluster)), f"{(x0 + x1) / 2:.3f}", f"{(y0 + y1) / 2:.3f}",
                      f"{x1 - x0:.3f} x {y1 - y0:.3f}", str(len(names)), f"{area:.2f}",
                      str(sum(states.get(name) == "used" for name in names)), str(len(free)),
                      f"{holding[cluster]} of {ties}",
                      ", ".join(f"{count} {kind}" for kind, count in types.items()) or "none"])

    # Measure the logic area, spares left out
    logic_area = sum((entry["box"][2] - entry["box"][0]) * (entry["box"][3] - entry["box"][1])
                     for name, entry in components.items()
                     if not masters[entry["master"]]["class"].startswith(NOT_LOGIC) and not SPARE.match(name))
    share = 100 * spare_area / logic_area
    print(f"spare_table: {spare_count} spare cells, {spare_area:.2f} um2, {share:.2f}% of {logic_area:.2f} um2 "
          f"of logic, widest cluster {widest:.3f} um", flush=True)
    by_cluster = Counter(int(SPARE.match(name).group(1)) for name, *_ in used)
    where = ", ".join(f"{count} in cluster {cluster}" for cluster, count in sorted(by_cluster.items()))
    print(f"spare_table: {len(used)} used gates ({where or 'none'}), {free_count} free, {held} of {tie_count} ties "
          "holding inputs", flush=True)
    if failures:
        print(f"spare_table: {len(failures)} checks failed, no table written")
        return 1

    # Write the tables
    run = f"run {args.run}"
    table.append(["Total", "", "", "", str(spare_count), f"{spare_area:.2f}", str(len(used)), str(free_count),
                  f"{held} of {tie_count}",
                  ", ".join(f"{count} {kind}" for kind, count in free_types.items()) or "none"])
    gate_count = spare_count - tie_count
    usage = (f"{len(used)} of the {gate_count} gates are used and {free_count} are free."
             if used else f"All {gate_count} gates are free.")
    usage += (f" All {tie_count} ties still hold inputs." if held == tie_count
              else f" {held} of the {tie_count} ties still hold inputs.")
    lines = [f".. Generated by scripts/spare_table.py from {source} (layout of {run}, sha256 {digest[:16]}).",
             ".. Do not edit: run the script again when the layout changes.", "",
             f"The layout holds {len(clusters)} clusters of spare cells, {gate_count} gates and {tie_count} tie cells. "
             "A free gate has each input held low by a tie cell of its own cluster and its output left open. "
             "A used gate takes each input from a driven logic net and drives at least one load. "
             f"{usage} The spare cells take {spare_area:.2f} um2, {share:.2f} % of the {logic_area:,.2f} um2 of "
             "logic cells. Positions are in um from the die's south-west corner.",
             ""]
    lines += list_table(f"Spare gate clusters ({run})",
                        ["Cluster", "Centre x (um)", "Centre y (um)", "Box (um)", "Cells", "Area (um2)", "Used gates",
                         "Free gates", "Ties holding inputs", "Free gates by type"],
                        table, [6, 8, 8, 12, 5, 7, 5, 5, 7, 37])
    if used:
        lines += ["", f"Each used gate drives a logic net of its own."
                  " Loads count the cell and port inputs on that net.", ""]
        lines += list_table(f"Used spare gates ({run})", ["Instance", "Type", "Output net", "Loads"],
                            [[name, short_name(components[name]["master"]), f"``{net}``", str(loads)]
                             for name, _, net, loads in sorted(used)], [14, 10, 52, 6])
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(line.rstrip() for line in lines) + "\n")
    print(f"spare_table: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
