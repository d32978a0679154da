#!/usr/bin/env python3
# Integration tables from the final layout

import argparse
import hashlib
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import read_def, read_lefs, read_settings, routed_segments, sections, statements, unescape

LEF_FOLDER = "build/platform/asap7/lef"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef"]
EDGES = ["west", "south", "east", "north"]
SUPPLIES = ("VDD", "VSS")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_STEP = {"ICG": ("CLK", "GCLK"), "BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y")}

failures = []


def check(ok, text):
    print(f"{'pass' if ok else 'FAIL'}: {text}", flush=True)
    if not ok:
        failures.append(text)


def um(value, dbu):
    return f"{value / dbu:.3f}"


def project_path(path):
    try:
        return str(Path(path).resolve().relative_to(Path.cwd().resolve()))
    except ValueError:
        return str(path)


def read_pins(text):
    """Every pin with all of its shapes on the die, as (layer, box)."""
    pins = {}
    for words in statements(sections(text).get("PINS", "")):
        entry = {"net": None, "direction": None, "shapes": []}
        relative = []
        origin = (0, 0)
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER":
                x0, y0, x1, y1 = (int(words[index + offset]) for offset in (3, 4, 7, 8))
                relative.append((words[index + 1], (x0, y0, x1, y1)))
            elif word in ("PLACED", "FIXED"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                if words[index + 5] != "N":
                    sys.exit(f"integration_tables: pin {words[0]} is turned {words[index + 5]}, which this script does not read")
        for layer, (x0, y0, x1, y1) in relative:
            entry["shapes"].append((layer, (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)))
        pins[unescape(words[0])] = entry
    return pins


def edge_of(box, die):
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    return None


def along(box, edge):
    """Centre of a shape along its edge, and its size along and across the edge."""
    if edge in ("west", "east"):
        return (box[1] + box[3]) / 2, box[3] - box[1], box[2] - box[0]
    return (box[0] + box[2]) / 2, box[2] - box[0], box[3] - box[1]


def pitch_text(positions, dbu):
    """The step between neighbours, or its repeating pattern, or the smallest step."""
    steps = [round(b - a) for a, b in zip(positions, positions[1:])]
    if not steps:
        return ""
    if len(set(steps)) == 1:
        return um(steps[0], dbu)
    for period in range(2, len(steps) // 2 + 1):
        pattern = steps[:period]
        if all(step == pattern[index % period] for index, step in enumerate(steps)) \
                and len(set(pattern[:-1])) == 1 and pattern[-1] != pattern[0]:
            return f"{um(pattern[0], dbu)} in groups of {period}, groups on {um(sum(pattern), dbu)}"
    return f"{um(min(steps), dbu)} or more"


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_rows(pins, die, dbu):
    groups = defaultdict(list)
    inland = []
    for name, pin in pins.items():
        supply = pin["net"] in SUPPLIES
        for layer, box in pin["shapes"]:
            edge = edge_of(box, die)
            if edge is None:
                inland.append(name)
                continue
            groups[(edge, supply, pin["net"] if supply else bus_name(name), layer)].append(box)
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    check(not inland, f"{shapes} pin shapes of {len(pins)} pins, each on a die edge"
          f"{'' if not inland else ', not ' + ' '.join(sorted(set(inland))[:4])}")
    rows = []
    for (edge, supply, name, layer), boxes in groups.items():
        placed = sorted(along(box, edge) for box in boxes)
        positions = [centre for centre, _, _ in placed]
        sizes = sorted({(size, depth) for _, size, depth in placed})
        shape = ", ".join(f"{um(size, dbu)} x {um(depth, dbu)}" for size, depth in sizes)
        rows.append((EDGES.index(edge), supply, positions[0], [
            edge, f"``{name}``", str(len(boxes)), layer, um(positions[0], dbu), um(positions[-1], dbu),
            pitch_text(positions, dbu), shape]))
    rows.sort(key=lambda row: row[:3])
    return [row[3] for row in rows]


def strap_rows(design, dbu, sources_path):
    """Straps on M6 and M7 that reach the die edge, and the feed points at their ends."""
    die = design["die"]
    inset = 0.1
    straps = defaultdict(list)
    points = defaultdict(set)
    for net, layer, box in design["special_wires"]:
        if layer not in ("M6", "M7"):
            continue
        vertical = box[3] - box[1] > box[2] - box[0]
        reaches = [box[1] <= die[1], box[3] >= die[3]] if vertical else [box[0] <= die[0], box[2] >= die[2]]
        if not any(reaches):
            continue
        straps[(net, layer, vertical)].append(box)
        centre = (box[0] + box[2]) / 2 / dbu if vertical else (box[1] + box[3]) / 2 / dbu
        if vertical:
            ends = [(centre, die[1] / dbu + inset), (centre, die[3] / dbu - inset)]
        else:
            ends = [(die[0] / dbu + inset, centre), (die[2] / dbu - inset, centre)]
        for (x, y), reached in zip(ends, reaches):
            if reached:
                points[net].add((layer, round(x, 3), round(y, 3)))

    rows = []
    for (net, layer, vertical), boxes in sorted(straps.items(), key=lambda item: (item[0][1], item[0][0])):
        centres = sorted(round((b[0] + b[2]) / 2) if vertical else round((b[1] + b[3]) / 2) for b in boxes)
        widths = sorted({b[2] - b[0] if vertical else b[3] - b[1] for b in boxes})
        spans = sorted({(b[1], b[3]) if vertical else (b[0], b[2]) for b in boxes})
        both = all(b[1] <= die[1] and b[3] >= die[3] if vertical else b[0] <= die[0] and b[2] >= die[2] for b in boxes)
        edges = "north and south" if vertical else "west and east"
        feed = [p for p in points[net] if p[0] == layer]
        where = sorted({p[2] if vertical else p[1] for p in feed})
        axis = "y" if vertical else "x"
        rows.append([f"``{net}``", layer, "vertical" if vertical else "horizontal", str(len(boxes)),
                     ", ".join(um(w, dbu) for w in widths), um(centres[0], dbu), um(centres[-1], dbu),
                     pitch_text(centres, dbu),
                     f"{um(spans[0][0], dbu)} to {um(spans[-1][1], dbu)}",
                     f"{len(feed)}, at {axis} = " + " and ".join(f"{value:.3f}" for value in where)])
        check(both, f"every {net} strap on {layer} runs from the {edges.replace(' and ', ' to the ')} edge")

    # The feed points must be the ones that sign-off uses
    listed = tomllib.loads(Path(sources_path).read_text()).get("power", {}).get("sources", {})
    for net in SUPPLIES:
        expected = {(layer, round(x, 3), round(y, 3)) for layer, x, y in listed.get(net, [])}
        found = points.get(net, set())
        check(found == expected, f"{net}: {len(found)} feed points at the strap ends, {len(expected)} in {sources_path}"
              f"{'' if found == expected else ', ' + str(len(found ^ expected)) + ' differ'}")
    return rows, points


def band_rows(design, text, settings, pins, dbu):
    """Reserved M7 bands, from the blockages, with what lies in each."""
    die = design["die"]
    width = round(float(settings["BAND_WIDTH"]) * dbu)
    pitch = round(float(settings["BAND_PITCH"]) * dbu)
    expected = []
    left = die[0]
    while left < die[2]:
        expected.append((left, die[1], min(left + width, die[2]), die[3]))
        left += pitch
    blocked = sorted(box for kind, box in design["blockages"] if kind == "M7")
    check(blocked == expected, f"{len(blocked)} M7 blockages, {len(expected)} bands of {settings['BAND_WIDTH']} um "
          f"on {settings['BAND_PITCH']} um from the west edge")

    def inside(box, band):
        return box[0] < band[2] and band[0] < box[2] and box[1] <= band[3] and band[1] <= box[3]

    # Routed wires are centre lines, so widen them by the widest M7 wire of the clock rule (0.064 um)
    half = round(0.032 * dbu)
    signal = [(net, (box[0] - half, box[1], box[2] + half, box[3])) for net, layer, box in routed_segments(text) if layer == "M7"]
    clearance = min(min(abs(box[0] + half - band[2]), abs(box[2] - half - band[0])) for net, box in signal for band in expected)
    print(f"integration_tables: the nearest M7 signal wire centre lies {um(clearance, dbu)} um from a band edge")
    supply = [(net, box) for net, layer, box in design["special_wires"] if layer == "M7"]
    pin_shapes = [(name, box) for name, pin in pins.items() for layer, box in pin["shapes"] if layer == "M7"]
    outside = sum(max(b[2] - b[0] - 2 * half, b[3] - b[1]) for net, b in signal if not any(inside(b, band) for band in expected))
    rows = []
    for number, band in enumerate(expected):
        wires = sum(1 for net, box in signal if inside(box, band))
        straps = sum(1 for net, box in supply if inside(box, band))
        shapes = sum(1 for name, box in pin_shapes if inside(box, band))
        check(wires == straps == shapes == 0, f"band {number} at x {um(band[0], dbu)} holds {wires} signal wires, "
              f"{straps} supply straps and {shapes} pin shapes on M7")
        rows.append([str(number), um(band[0], dbu), um(band[2], dbu), um(band[2] - band[0], dbu),
                     str(wires), str(straps + shapes)])
    nets = len({net for net, box in signal})
    return rows, f"Positions are x from the die's west edge. The block's signal routing on M7 lies between the " \
                 f"bands, {outside / dbu:,.0f} um of wire on {nets} nets, and the nearest wire centre lies " \
                 f"{um(clearance, dbu)} um from a band edge."


def connectivity(design, masters):
    components = design["components"]
    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["ports"].get(pin) == "INPUT":
                    driver[net] = (inst, pin)
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return pin_net, loads, driver


def trace_chains(design, masters, settings, links):
    pin_net, loads, driver = links
    components = design["components"]
    chains = int(settings["SCAN_CHAINS"])
    fabric = int(settings["FABRIC_SCAN_CHAINS"])
    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDF")}
    port_of_net = {net: pin for (inst, pin), net in pin_net.items() if inst == "PIN"}

    def reach(net):
        """Nets that buffers and inverters carry this one to, with the inversions on the way."""
        found = [(net, 0)]
        for current, parity in found:
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if pin == "A" and PASS_THROUGH.match(master) and (inst, "Y") in pin_net:
                    following = pin_net[(inst, "Y")]
                    if following not in (seen for seen, _ in found):
                        found.append((following, parity ^ bool(INVERTING.match(master))))
        return found

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net in port_of_net and design["ports"].get(port_of_net[net]) == "INPUT":
                return port_of_net[net]
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                return None
            master = components[source[0]]["master"]
            step = next((pins for prefix, pins in CLOCK_STEP.items() if master.startswith(prefix)), None)
            if step is None or source[1] != step[1]:
                return None
            net = pin_net.get((source[0], step[0]))
        return None

    rows = []
    used = set()
    for chain in range(chains):
        expected = "core_clk" if chain < chains - fabric else "fabric_clk"
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        end = pin_net.get(("PIN", f"scan_out[{chain}]"))
        flops = []
        parity = 0
        ended = None
        problem = None
        while net is not None:
            found = reach(net)
            ends = [inverted for each, inverted in found if each == end]
            following = [(inst, inverted) for each, inverted in found for inst, pin in loads.get(each, [])
                         if pin == "SI" and inst in scan_flops]
            if ends and not following:
                ended = parity ^ ends[0]
                break
            if len(following) != 1:
                problem = f"after {len(flops)} flops reaches {len(following)} scan inputs and {len(ends)} scan_out ports"
                break
            inst, inverted = following[0]
            if inst in used:
                problem = f"reaches {inst} a second time"
                break
            used.add(inst)
            flops.append(inst)

            # SDFH has only QN, so each flop inverts the bit that it shifts
            parity ^= inverted ^ 1
            net = pin_net.get((inst, "QN"))
        clocks = Counter(clock_of(inst) for inst in flops)
        check(problem is None and ended is not None, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]"
              f"{'' if problem is None else ', but ' + problem}")
        check(set(clocks) == {expected}, f"chain {chain}: {len(flops)} flops, all on {expected}"
              f"{'' if set(clocks) == {expected} else ', found ' + str(dict(clocks))}")
        rows.append([str(chain), f"``{expected}``", f"{len(flops):,}",
                     "inverted" if ended else "same" if ended is not None else "not traced"])
    left_out = sorted(scan_flops - used)
    check(not left_out, f"every scan flop is in a chain ({len(left_out)} left out)")
    synchronizers = sum(1 for entry in components.values() if entry["master"].startswith("DFFASRHQN"))
    return rows, len(used), synchronizers


def kind_of(master, masters):
    if masters[master]["class"] == "BLOCK":
        return "macro"
    if master.startswith("SDF"):
        return "flop"
    if master.startswith("DFFASRHQN"):
        return "synchronizer stage"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"^(DFF|DHL|DLL)", master):
        return "flop"
    if master.startswith("TIE"):
        return "tie"
    return None


def port_rows(design, masters, links):
    """For each port, what it meets inside the block through combinational cells."""
    pin_net, loads, driver = links
    components = design["components"]
    clocks = {"core_clk", "fabric_clk"}

    def pins_of(inst, direction):
        return [pin for pin, side in masters[components[inst]["master"]]["pins"].items()
                if side == direction and (inst, pin) in pin_net]

    def forward(net, through_gates):
        met = Counter()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                if inst == "PIN" and design["ports"].get(pin) == "OUTPUT":
                    met[("port", pin)] += 1
            for inst, pin in loads.get(current, []):
                kind = kind_of(components[inst]["master"], masters)
                if kind == "clock gate" and through_gates and pin == "CLK":
                    met[(kind, pin)] += 1
                    stack.extend(pin_net[(inst, out)] for out in pins_of(inst, "OUTPUT"))
                elif kind == "macro":
                    met[(kind, f"{inst} {bus_name(pin)}")] += 1
                elif kind:
                    met[(kind, pin)] += 1
                else:
                    stack.extend(pin_net[(inst, out)] for out in pins_of(inst, "OUTPUT"))
        return met

    def backward(net):
        met = Counter()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = driver.get(current)
            if source is None:
                met[("undriven", "")] += 1
                continue
            inst, pin = source
            if inst == "PIN":
                met[("port", pin)] += 1
                continue
            kind = kind_of(components[inst]["master"], masters)
            if kind == "macro":
                met[(kind, f"{inst} {bus_name(pin)}")] += 1
            elif kind:
                met[(kind, pin)] += 1
            else:
                stack.extend(pin_net[(inst, each)] for each in pins_of(inst, "INPUT"))
        return met

    groups = defaultdict(Counter)
    sizes = Counter()
    directions = {}
    for name, direction in design["ports"].items():
        net = pin_net.get(("PIN", name))
        if name in SUPPLIES:
            continue
        base = bus_name(name)
        sizes[base] += 1
        directions[base] = direction
        if net is None:
            groups[base][("unconnected", "")] += 1
        elif direction == "INPUT":
            groups[base].update(forward(net, base in clocks))
        else:
            groups[base].update(backward(net))

    def describe(met, direction):
        parts = []
        ports = sorted({bus_name(name) for (kind, name) in met if kind == "port"})
        macros = defaultdict(Counter)
        for (kind, name), count in sorted(met.items()):
            if kind == "macro":
                instance, pin = name.split()
                macros[pin][instance] += count
            elif kind not in ("port", "unconnected", "undriven", "tie"):
                parts.append(f"{kind} {name} ({count})")
        for pin, instances in sorted(macros.items()):
            if len(instances) == 1:
                instance, count = next(iter(instances.items()))
                parts.append(f"``{pin}`` of ``{instance}`` ({count})")
            else:
                parts.append(f"``{pin}`` of {len(instances)} macros ({sum(instances.values())})")
        if ports:
            parts.append(("output" if direction == "INPUT" else "input") + " ports " + ", ".join(f"``{p}``" for p in ports))
        if any(kind == "tie" for kind, _ in met):
            parts.append(f"tie cells ({sum(count for (kind, _), count in met.items() if kind == 'tie')})")
        if not met:
            parts.append("nothing (unread)" if direction == "INPUT" else "nothing")
        return "; ".join(parts)

    rows = []
    for base in sorted(groups, key=lambda name: (name not in clocks, name)):
        direction = directions[base]
        rows.append([f"``{base}``", "in" if direction == "INPUT" else "out", str(sizes[base]),
                     describe(groups[base], direction)])
    macro_ports = sorted(base for base, met in groups.items() if any(kind == "macro" for kind, _ in met) and base not in clocks)
    through = sorted(base for base, met in groups.items() if any(kind == "port" for kind, _ in met) and directions[base] == "INPUT")
    return rows, macro_ports, through


def outline_rows(design, pins, settings, dbu):
    """Die, core rows, layers and pin counts, held to the flow settings."""
    die = design["die"]
    planned = [round(float(value) * dbu) for value in settings["DIE_AREA"].split()]
    check(list(die) == planned, f"die {um(die[2] - die[0], dbu)} x {um(die[3] - die[1], dbu)} um, "
          f"DIE_AREA {settings['DIE_AREA']}")
    # Rows are read one unit high, so the top row takes the row pitch
    rows = design["rows"]
    heights = sorted({r[1] for r in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + pitch)
    planned_core = [round(float(value) * dbu) for value in settings["CORE_AREA"].split()]
    check(list(core) == planned_core, f"{len(rows)} rows from ({um(core[0], dbu)}, {um(core[1], dbu)}) to "
          f"({um(core[2], dbu)}, {um(core[3], dbu)}) um, CORE_AREA {settings['CORE_AREA']}")
    metals = sorted({int(layer[1:]) for layer in design["layers_used"] if re.fullmatch(r"M\d+", layer)})
    signal = [pin for pin in pins.values() if pin["net"] not in SUPPLIES]
    signal_layers = sorted({layer for pin in signal for layer, _ in pin["shapes"]})
    supply = {net: sum(len(pin["shapes"]) for pin in pins.values() if pin["net"] == net) for net in SUPPLIES}
    supply_layers = sorted({layer for pin in pins.values() if pin["net"] in SUPPLIES for layer, _ in pin["shapes"]})
    width, height = die[2] - die[0], die[3] - die[1]
    return [
        ["Die", f"{um(width, dbu)} x {um(height, dbu)} um, {width * height / dbu ** 2:,.1f} um2, "
                f"origin at the south-west corner"],
        ["Core (standard-cell rows)", f"x {um(core[0], dbu)} to {um(core[2], dbu)} um, y {um(core[1], dbu)} to "
                                      f"{um(core[3], dbu)} um, {um(core[2] - core[0], dbu)} x {um(core[3] - core[1], dbu)} um"],
        ["Metal layers", f"M{metals[0]} to M{metals[-1]}"],
        ["Signal pins", f"{len(signal)}, on {' and '.join(signal_layers)}"],
        ["Supply pins", f"VDD and VSS, {supply['VDD']} and {supply['VSS']} shapes, on {' and '.join(supply_layers)}"],
    ]


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def write_file(folder, name, banner, body):
    path = folder / name
    path.write_text("\n".join(line.rstrip() for line in banner + [""] + body) + "\n")
    print(f"integration_tables: wrote {path}")


def damage(source, target):
    """Write a copy with faults that the tables must refuse: an open chain, a moved strap, a wire in a band."""
    text = Path(source).read_text()
    height = re.search(r"^DIEAREA \( 0 0 \) \( \d+ (\d+) \) ;", text, re.M)
    if not height:
        sys.exit(f"integration_tables: no DIEAREA from the origin in {source}")
    text, cut = re.subn(r"( \( PIN scan_out\\?\[3\\?\] \))", "", text, count=1)
    text, moved = re.subn(rf"(NEW M7 544 \+ SHAPE STRIPE \( )142096( 0 \) \( )142096( {height.group(1)} \))",
                          r"\g<1>142200\g<2>142200\g<3>", text, count=1)
    text, crossed = re.subn(r"(\n\s+(?:\+ ROUTED|NEW) M7 \( )(\d+)( \d+ \) \( )\*( \d+ \))",
                            lambda m: f"{m.group(1)}15000{m.group(3)}*{m.group(4)}", text, count=1)
    if (cut, moved, crossed) != (1, 1, 1):
        sys.exit(f"integration_tables: expected one of each change, made {cut} cuts, {moved} moves, {crossed} crossings")
    Path(target).write_text(text)
    print(f"integration_tables: wrote {target} with scan_out[3] cut off its chain, one M7 VDD strap moved "
          "and one M7 signal wire in band 1")


def main():
    parser = argparse.ArgumentParser(description="Write the pin, supply, band, scan and port tables of the integration notes.")
    parser.add_argument("def_file")
    parser.add_argument("--run", help="run whose layout this is, as the tables' captions name it")
    parser.add_argument("--report", help="sign-off report.json that must list this DEF among its inputs")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--sources", default="signoff/power_sources.toml")
    parser.add_argument("--lef", action="append", help=f"LEF files (default: the layout's, from {LEF_FOLDER})")
    parser.add_argument("--out", default="doc/generated")
    parser.add_argument("--outline", action="store_true", help="also write the outline table, held to the flow settings")
    parser.add_argument("--damage", metavar="COPY", help="write a damaged copy of the DEF and stop")
    args = parser.parse_args()
    if args.damage:
        damage(args.def_file, args.damage)
        return 0
    if not args.run:
        parser.error("the tables need --run")

    # Identify the layout
    source = project_path(args.def_file)
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    print(f"integration_tables: {source}, sha256 {digest[:16]}")
    if args.report:
        inputs = json.loads(Path(args.report).read_text()).get("inputs", {})
        check(inputs.get(source) == digest, f"{source} is the layout that {project_path(args.report)} signed off")

    # Read the layout
    settings = read_settings(args.config)
    masters, _ = read_lefs(args.lef or [f"{LEF_FOLDER}/{name}" for name in LEFS])
    text = Path(args.def_file).read_text()
    design = read_def(args.def_file)
    pins = read_pins(text)
    design["ports"] = {name: pin["direction"] for name, pin in pins.items()}
    dbu = design["dbu"]
    die = design["die"]
    unknown = sorted({entry["master"] for entry in design["components"].values() if entry["master"] not in masters})
    check(not unknown, f"every master of the layout has a LEF view{'' if not unknown else ', not ' + ' '.join(unknown[:4])}")
    if unknown:
        return 1
    print(f"integration_tables: die {um(die[2] - die[0], dbu)} x {um(die[3] - die[1], dbu)} um, "
          f"{len(design['components']):,} components, {len(pins)} pins")

    # Build the tables
    run = f"run {args.run}"
    outline_table = outline_rows(design, pins, settings, dbu) if args.outline else None
    pin_table = pin_rows(pins, die, dbu)
    strap_table, points = strap_rows(design, dbu, args.sources)
    band_table, band_note = band_rows(design, text, settings, pins, dbu)
    links = connectivity(design, masters)
    chain_table, scanned, synchronizers = trace_chains(design, masters, settings, links)
    port_table, macro_ports, through = port_rows(design, masters, links)
    print(f"integration_tables: {scanned:,} scan flops in {len(chain_table)} chains, {synchronizers} synchronizer stages outside them")
    print(f"integration_tables: ports that meet a macro: {', '.join(macro_ports) or 'none'}; "
          f"inputs with a path to an output: {', '.join(through) or 'none'}")
    if failures:
        print(f"integration_tables: {len(failures)} checks failed, no table written")
        return 1

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    banner = [f".. Generated by scripts/integration_tables.py from {source} (layout of {run}, sha256 {digest[:16]}).",
              ".. Do not edit: run the script again when the layout changes."]

    if outline_table:
        write_file(folder, "outline.rst", banner, list_table(
            f"Outline ({run})", ["Item", "Value"], outline_table, [24, 76]))

    write_file(folder, "pins.rst", banner, list_table(
        f"Pins by edge ({run})",
        ["Edge", "Port or net", "Pins", "Layer", "First (um)", "Last (um)", "Pitch (um)", "Shape (um)"],
        pin_table, [8, 18, 6, 6, 9, 9, 22, 16]) + [
        "", "Positions are pin centres in um from the die's south-west corner, y on the west and east edges and x on "
        "the south and north edges. A shape is given along the edge by across it. Where the pins of a bus are not "
        "evenly spaced, the pitch is the smallest step between neighbours."])

    feed_total = " and ".join(f"{len(points[net])} for {net}" for net in SUPPLIES)
    write_file(folder, "straps.rst", banner, list_table(
        f"Straps that reach the die edge ({run})",
        ["Net", "Layer", "Runs", "Straps", "Width (um)", "First centre (um)", "Last centre (um)", "Pitch (um)",
         "Span (um)", "Feed points"],
        strap_table, [6, 6, 9, 6, 7, 8, 8, 18, 14, 18]) + [
        "", f"A feed point lies 0.1 um inside the die edge at each strap end, {feed_total}, the same points that "
        f"sign-off takes as the grid's sources."])

    write_file(folder, "bands.rst", banner, list_table(
        f"Reserved M7 bands ({run})",
        ["Band", "West edge (um)", "East edge (um)", "Width (um)", "Signal wires on M7", "Supply shapes on M7"],
        band_table) + ["", band_note])

    write_file(folder, "scan_chains.rst", banner, list_table(
        f"Scan chains ({run})",
        ["Chain", "Shift clock", "Flops", "scan_out against scan_in"],
        chain_table) + [
        "", f"The chains hold {scanned:,} scan flops. The {synchronizers} synchronizer stages are in no chain."])

    write_file(folder, "port_paths.rst", banner, list_table(
        f"What each port meets inside the block ({run})",
        ["Port", "Dir", "Bits", "Meets (pins)"],
        port_table, [18, 5, 5, 72]) + [
        "", "Each port is followed through combinational cells, and a clock also through its clock gates, to the "
        "first flop, synchronizer stage, clock gate, macro pin or port. Tie cells hold the outputs that they drive "
        "constant."])
    return 0


if __name__ == "__main__":
    sys.exit(main())
