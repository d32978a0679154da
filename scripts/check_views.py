#!/usr/bin/env python3
# Hand-off view checks

import argparse
import hashlib
import re
import shutil
import sys
import tomllib
from pathlib import Path

TOP = "tuxford_sru"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
INTERFACES = ("descriptor", "axi_read", "axi_write", "scan_core", "scan_fabric")

# A model arc may read up to 2 ps better than the flat timing of the same ports, for rounding and delay
# calculation, and up to 20 ps worse. The model keeps, at each table point, the worst of all paths behind a port,
# and a line between two table points lies on the safe side of such a worst case. The early arcs of the
# handshake outputs, which also have an arc from a reset input, read lower still.
OPTIMISTIC_PS = 2.0
PESSIMISTIC_PS = 20.0

FORBIDDEN_LAYERS = {"M8", "M9", "V7", "V8", "Pad"}

failures = []


class Unparsed(Exception):
    pass


def check(ok, text):
    print(f"{'pass' if ok else 'FAIL'}: {text}", flush=True)
    if not ok:
        failures.append(text)
    return ok


def model_name(mode, corner):
    """Liberty library, and file stem, of the timing model of a mode at a corner."""
    return f"{TOP}_{corner}" if mode == "func" else f"{TOP}_{mode}_{corner}"


def view_files():
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_physical.v"]
    names += [f"{model_name(mode, corner)}.lib" for mode in MODES for corner in CORNERS]
    names += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
    return names


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        if re.match(r"\s*-?include\s", line):
            included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if not included:
                sys.exit(f"{path}: cannot follow {line.strip()}")
            settings.update(read_settings(Path(path).parent / included.group(1)))
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def edge(rect, die):
    sides = [side for side, hit in (("west", rect[0] == die[0]), ("east", rect[2] == die[2]),
                                     ("south", rect[1] == die[1]), ("north", rect[3] == die[3])) if hit]
    return "+".join(sides) or "inside"


# DEF pins

def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_def_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unparsed(f"{path}: pin statement '{' '.join(words[:8])}'")
        name = words[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise Unparsed(f"{path}: pin {name} at '{' '.join(words[index:index + 6])}'")
            key = words[index + 1]
            if key == "NET":
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "DIRECTION":
                pin["direction"] = words[index + 2]
                index += 3
            elif key == "USE":
                pin["use"] = words[index + 2]
                index += 3
            elif key == "PORT":
                ports.append({"shapes": [], "at": None})
                index += 2
            elif key == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "at": None})
                layer = words[index + 2]
                index += 3
                if words[index] == "MASK":
                    index += 2
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                    raise Unparsed(f"{path}: pin {name} shape '{' '.join(words[index:index + 8])}'")
                x0, y0 = int(words[index + 1]), int(words[index + 2])
                x1, y1 = int(words[index + 5]), int(words[index + 6])
                ports[-1]["shapes"].append((layer, x0, y0, x1, y1))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                if not ports or words[index + 2] != "(" or words[index + 5] != ")":
                    raise Unparsed(f"{path}: pin {name} placement '{' '.join(words[index:index + 7])}'")
                ports[-1]["at"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            else:
                raise Unparsed(f"{path}: pin {name} keyword {key}")
        for port in ports:
            if port["at"] is None:
                raise Unparsed(f"{path}: pin {name} has a shape without a placement")
            x, y, orient = port["at"]
            for layer, x0, y0, x1, y1 in port["shapes"]:
                (a, b), (c, d) = turn(x0, y0, orient), turn(x1, y1, orient)
                pin["shapes"].add((layer, x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d)))
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise Unparsed(f"{path}: PINS declares {section.group(1)} pins, {len(pins)} read")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


# LEF abstract

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": [], "layers": set()}
    dbu = None
    pin = None
    layer = None
    where = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words or line.startswith("#"):
            continue

        def fail():
            raise Unparsed(f"{path}:{number}: '{line}'")

        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SYMMETRY", "ORIGIN", "SITE",
                        "SHAPE") or words[0].startswith("ANTENNA"):
            continue
        if words[0] == "UNITS":
            where.append("UNITS")
        elif words[0] == "DATABASE" and where[-1:] == ["UNITS"]:
            dbu = int(words[2])
        elif words[0] == "MACRO":
            macro["name"] = words[1]
            where.append("MACRO")
        elif words[0] == "SIZE" and where == ["MACRO"]:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and where == ["MACRO"]:
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][words[1]] = pin
            where.append("PIN")
        elif words[0] == "DIRECTION" and where[-1:] == ["PIN"]:
            pin["direction"] = words[1]
        elif words[0] == "USE" and where[-1:] == ["PIN"]:
            pin["use"] = words[1]
        elif words[0] == "PORT" and where[-1:] == ["PIN"]:
            where.append("PORT")
        elif words[0] == "OBS" and where == ["MACRO"]:
            where.append("OBS")
        elif words[0] == "LAYER" and where[-1:] in (["PORT"], ["OBS"]):
            layer = words[1]
            macro["layers"].add(layer)
        elif words[0] == "RECT" and where[-1:] in (["PORT"], ["OBS"]) and len(words) == 5 and layer:
            try:
                rect = tuple(float(value) for value in words[1:])
            except ValueError:
                fail()
            rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            if where[-1] == "PORT":
                pin["shapes"].add((layer,) + rect)
            else:
                macro["obstructions"].append((layer, rect))
        elif words[0] == "END" and where:
            closed = where.pop()
            if closed == "PORT":
                layer = None
            elif closed == "OBS":
                layer = None
            elif len(words) != 2 or (closed == "MACRO" and words[1] != macro["name"]) or (
                    closed == "PIN" and macro["pins"].get(words[1]) is not pin):
                fail()
        elif line == "END LIBRARY" and not where:
            continue
        else:
            fail()
    if where or dbu is None or macro["name"] is None or macro["size"] is None:
        raise Unparsed(f"{path}: incomplete LEF (open {where}, units {dbu}, macro {macro['name']})")
    return dbu, macro


def check_lef(views, def_file, settings):
    print(f"check_views: LEF {views / f'{TOP}.lef'} against {def_file}")
    def_dbu, die, def_pins = read_def_pins(def_file)
    dbu, macro = read_lef(views / f"{TOP}.lef")
    scale = def_dbu / 1.0

    def to_dbu(value):
        return round(value * scale)

    check(macro["name"] == TOP, f"macro {macro['name']}, expected {TOP}")
    width, height = macro["size"]
    check((to_dbu(width), to_dbu(height)) == (die[2] - die[0], die[3] - die[1]),
          f"size {width} x {height} um, DEF die {(die[2] - die[0]) / def_dbu} x {(die[3] - die[1]) / def_dbu} um")

    # Pins by name, direction, use, layer, edge and shape
    lef_pins = macro["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    check(not missing and not extra, f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins"
          f"{', missing ' + ' '.join(missing[:6]) if missing else ''}{', extra ' + ' '.join(extra[:6]) if extra else ''}")
    wrong = []
    edges = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        lef_shapes = {(layer,) + tuple(to_dbu(value) for value in rect) for layer, *rect in lef_pin["shapes"]}
        lef_sides = sorted({(shape[0], edge(shape[1:], die)) for shape in lef_shapes})
        def_sides = sorted({(shape[0], edge(shape[1:], die)) for shape in def_pin["shapes"]})
        for layer, side in def_sides:
            edges[(layer, side)] = edges.get((layer, side), 0) + 1
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            wrong.append(f"{name} {lef_pin['direction']} {lef_pin['use']} in LEF, {def_pin['direction']} "
                         f"{def_pin['use']} in DEF")
        elif lef_sides != def_sides:
            wrong.append(f"{name} on {lef_sides[:2]} in LEF, {def_sides[:2]} in DEF")
        elif lef_shapes != def_pin["shapes"]:
            wrong.append(f"{name}: {len(lef_shapes ^ def_pin['shapes'])} shapes differ")
    print("info: pin shapes by layer and edge in the DEF: "
          + ", ".join(f"{layer} {side} {count}" for (layer, side), count in sorted(edges.items())))
    signal = sum(1 for pin in def_pins.values() if pin["use"] == "SIGNAL")
    supply = {name: len(pin["shapes"]) for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    check(not wrong, f"{signal} signal pins and supply pins {supply} match the DEF in direction, use, layer, edge and "
          f"shape{'' if not wrong else ', not ' + '; '.join(wrong[:6])}")

    # Layers and the reserved M7 bands
    high = sorted(macro["layers"] & FORBIDDEN_LAYERS)
    check(not high, f"no shape on M8, M9 or their vias{'' if not high else ', found ' + ' '.join(high)}")
    band_width = to_dbu(float(settings["BAND_WIDTH"]))
    band_pitch = to_dbu(float(settings["BAND_PITCH"]))
    bands = []
    left = die[0]
    while left < die[2]:
        bands.append((left, die[1], min(left + band_width, die[2]), die[3]))
        left += band_pitch
    m7 = [(name, tuple(to_dbu(value) for value in rect)) for name, pin in lef_pins.items()
          for layer, *rect in pin["shapes"] if layer == "M7"]
    m7 += [("OBS", tuple(to_dbu(value) for value in rect)) for layer, rect in macro["obstructions"] if layer == "M7"]
    inside = [f"{name} at x {rect[0] / def_dbu}" for name, rect in m7 if any(overlaps(rect, band) for band in bands)]
    check(not inside, f"{len(m7)} M7 shapes, none in the {len(bands)} reserved bands"
          f"{'' if not inside else ', but ' + ', '.join(inside[:6])}")

    # Blockages over the die, and over the gaps between the bands on M7
    blocked = {}
    for layer, rect in macro["obstructions"]:
        blocked.setdefault(layer, []).append(tuple(to_dbu(value) for value in rect))
    open_layers = [f"M{n}" for n in range(1, 7) if not any(covers(rect, die) for rect in blocked.get(f"M{n}", []))]
    check(not open_layers, f"M1 to M6 blocked over the die{'' if not open_layers else ', open on ' + ' '.join(open_layers)}")
    gaps = [(band[2], die[1], min(band[0] + band_pitch, die[2]), die[3]) for band in bands if band[2] < die[2]]
    gaps = [gap for gap in gaps if gap[0] < gap[2]]
    open_gaps = [gap for gap in gaps if not any(covers(rect, gap) for rect in blocked.get("M7", []))]
    check(not open_gaps, f"M7 blocked in the {len(gaps)} gaps between the bands"
          f"{'' if not open_gaps else ', open at x ' + ' '.join(str(gap[0] / def_dbu) for gap in open_gaps)}")


# Liberty

def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    pattern = re.compile(r'\s+|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+')
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise Unparsed(f"{path}:{line}: '{text[position:position + 30]}'")
        token = match.group(0)
        if not token.isspace() and token != "\\\n":
            yield token, line
        line += token.count("\n")
        position = match.end()


def liberty_group(tokens, path, head):
    """Read the statements of a group up to its closing brace."""
    group = {"kind": head[0], "arguments": head[1], "attributes": {}, "groups": []}
    while True:
        token, line = next(tokens, (None, None))
        if token is None:
            raise Unparsed(f"{path}: group {head[0]} not closed")
        if token == "}":
            return group
        name = token
        token, line = next(tokens, (None, line))
        if token == ":":
            value = []
            while True:
                token, line = next(tokens, (None, line))
                if token is None or token in "{}":
                    raise Unparsed(f"{path}:{line}: attribute {name}")
                if token == ";":
                    break
                value.append(token.strip('"'))
            group["attributes"][name] = " ".join(value)
        elif token == "(":
            arguments = []
            while True:
                token, line = next(tokens, (None, line))
                if token is None or token in "{};:":
                    raise Unparsed(f"{path}:{line}: arguments of {name}")
                if token == ")":
                    break
                if token != ",":
                    arguments.append(token.strip('"'))
            token, line = next(tokens, (None, line))
            if token == "{":
                group["groups"].append(liberty_group(tokens, path, (name, arguments)))
            elif token == ";":
                group["attributes"].setdefault(name, arguments)
            else:
                raise Unparsed(f"{path}:{line}: '{token}' after {name}(...)")
        else:
            raise Unparsed(f"{path}:{line}: '{token}' after {name}")


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text(), path)
    head = [next(tokens, (None, 0))[0] for _ in range(5)]
    if head[:2] != ["library", "("] or head[3:] != [")", "{"]:
        raise Unparsed(f"{path}: no library group at the start")
    library = liberty_group(tokens, path, ("library", [head[2]]))
    if next(tokens, None) is not None:
        raise Unparsed(f"{path}: text after the library group")
    return library


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["arguments"][0]] = group
        elif group["kind"] == "bus":
            pins.update({member["arguments"][0]: member for member in group["groups"] if member["kind"] == "pin"})
    return pins


def expand(names, ports):
    """Port bits named in a list, where a bus name stands for all its bits."""
    found = set()
    for name in names:
        found |= {port for port in ports if port == name or port.startswith(name + "[")}
    return found


def check_liberty(views, def_file, signoff, modes):
    _, _, def_pins = read_def_pins(def_file)
    ports = {name: pin["direction"] for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    allowed = tomllib.loads(Path(signoff).read_text()).get("allow", [])
    unread = expand([name for entry in allowed if entry["what"] == "unread_input" for name in entry["names"]], ports)
    constant = expand([name for entry in allowed if entry["what"] == "constant_output" for name in entry["names"]], ports)
    for mode in modes:
        check_models(views, mode, ports, unread, constant)


def check_models(views, mode, ports, unread, constant):
    """Each corner's model of a mode against the ports, with the held pins and periods of that mode's constraints."""
    sdc_name = f"{TOP}_{mode}.sdc"
    sdc = (views / sdc_name).read_text()
    commands = sdc.replace("\\\n", " ").splitlines()
    held = {name for names in re.findall(r"^set_case_analysis \S+ \[get_ports \{?([^}\]]+?)\}?\]", sdc, re.M)
            for name in names.split()}
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{?([^}\]]+?)\}?\]", sdc, re.M))
    no_hold = {port for line in commands if re.match(r"set_false_path -hold\s+-from", line) and "-to" not in line
               for port in re.findall(r"get_ports \{?([^}\]]+?)\}?\]", line)}
    periods = sdc_periods(sdc)
    print(f"check_views: {mode} models against the DEF's {len(ports)} signal ports; clocks {sorted(clocks)}, held by "
          f"case analysis in {sdc_name} {sorted(held)}, no hold check {sorted(no_hold)}, unread {sorted(unread)}, "
          f"{len(constant)} constant outputs")
    check(bool(held), f"{sdc_name}: holds some pins by case analysis")
    for corner in CORNERS:
        path = views / f"{model_name(mode, corner)}.lib"
        library = read_liberty(path)
        check(library["arguments"] == [model_name(mode, corner)],
              f"{path.name}: library {' '.join(library['arguments'])}, expected {model_name(mode, corner)}")
        cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [TOP]]
        if not check(len(cells) == 1, f"{path.name}: library {library['arguments']} holds cell {TOP}"):
            continue
        pins = liberty_pins(cells[0])
        signal = {name: pin for name, pin in pins.items() if pin["attributes"].get("direction") in ("input", "output")}
        check({name: pin["attributes"]["direction"] for name, pin in signal.items()}
              == {name: direction.lower() for name, direction in ports.items()},
              f"{path.name}: {len(signal)} pins, the DEF's ports with their directions")
        no_capacitance = sorted(name for name, pin in signal.items()
                                if pin["attributes"]["direction"] == "input" and "capacitance" not in pin["attributes"])
        check(not no_capacitance, f"{path.name}: capacitance on every input and clock pin"
              f"{'' if not no_capacitance else ', not on ' + ' '.join(no_capacitance[:6])}")
        marked = {name for name, pin in signal.items() if pin["attributes"].get("clock") == "true"}
        check(marked == clocks, f"{path.name}: clock pins {sorted(marked)}")
        bare_inputs = []
        bare_outputs = []
        held_arcs = []
        counts = {"setup": 0, "hold": 0, "clock_to_output": 0}
        for name, pin in sorted(signal.items()):
            arcs = {(timing["attributes"].get("timing_type"), timing["attributes"].get("related_pin"))
                    for timing in pin["groups"] if timing["kind"] == "timing"}
            if pin["attributes"]["direction"] == "input":
                if name in held:
                    if arcs:
                        held_arcs.append(name)
                    continue
                if name in clocks | unread:
                    continue
                setup = {clock for kind, clock in arcs if kind in ("setup_rising", "setup_falling") and clock in clocks}
                hold = {clock for kind, clock in arcs if kind in ("hold_rising", "hold_falling") and clock in clocks}
                counts["setup"] += bool(setup)
                counts["hold"] += bool(hold)
                if not setup or (setup != hold and name not in no_hold):
                    bare_inputs.append(name)
            else:
                if any(clock in held for _, clock in arcs):
                    held_arcs.append(name)
                if name in constant:
                    continue
                launch = {clock for kind, clock in arcs if kind in ("rising_edge", "falling_edge") and clock in clocks}
                counts["clock_to_output"] += bool(launch)
                if not launch:
                    bare_outputs.append(name)
        check(not bare_inputs, f"{path.name}: setup against a clock on {counts['setup']} inputs, hold on {counts['hold']}"
              f"{'' if not bare_inputs else ', missing on ' + ' '.join(bare_inputs[:6])}")
        check(not bare_outputs, f"{path.name}: clock-to-output on {counts['clock_to_output']} outputs"
              f"{'' if not bare_outputs else ', missing on ' + ' '.join(bare_outputs[:6])}")
        check(not held_arcs, f"{path.name}: no arc from or to the {len(held)} held pins"
              f"{'' if not held_arcs else ', but on ' + ' '.join(held_arcs[:6])}")

        # Minimum period of each clock within the constraints' period
        for clock in sorted(clocks):
            minimum = [float(value) for timing in signal.get(clock, {"groups": []})["groups"]
                       if timing["kind"] == "timing" and timing["attributes"].get("timing_type") == "minimum_period"
                       for group in timing["groups"]
                       for value in re.split(r"[,\s]+", " ".join(group["attributes"].get("values", []))) if value]
            check(bool(minimum) and max(minimum) <= periods.get(clock, 0.0),
                  f"{path.name}: minimum period of {clock} {max(minimum) if minimum else 'missing'} ps, "
                  f"{periods.get(clock)} ps in {sdc_name}")


# Timing of the model against the flat netlist

def read_timing(path):
    values = {}
    macros = []
    searched = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "macro":
            macros.append((words[1], words[2]))
        elif len(words) == 7 and words[0] == "macro_search":
            searched = line
        elif len(words) == 6 and words[0] in INTERFACES and words[3] in ("rise", "fall"):
            try:
                values[tuple(words[:4])] = (None if words[4] == "none" else float(words[4]), words[5])
            except ValueError:
                raise Unparsed(f"{path}:{number}: '{line}'")
        else:
            raise Unparsed(f"{path}:{number}: '{line}'")
    return values, macros, searched


def check_timing(timing, modes, corners):
    print(f"check_views: model against flat timing in {timing}, allowed {OPTIMISTIC_PS} ps better and "
          f"{PESSIMISTIC_PS} ps worse")
    for mode in modes:
        for corner in corners:
            check_timing_corner(timing, mode, corner)


def check_timing_corner(timing, mode, corner):
    where = f"{mode} {corner}"
    flat, macros, searched = read_timing(timing / f"{mode}_{corner}_flat.txt")
    model, _, _ = read_timing(timing / f"{mode}_{corner}_model.txt")
    check(flat.keys() == model.keys(), f"{where}: {len(flat)} flat and {len(model)} model values of the same ports")
    present = sorted({key[0] for key in flat})
    check(present == sorted(INTERFACES), f"{where}: interfaces {' '.join(present)}")
    worst = {}
    differences = []
    unpathed = 0
    memories = {pin.rsplit("/", 1)[0] for pair in macros for pin in pair if "/" in pin}
    through_memory = 0
    for key in sorted(flat.keys() & model.keys()):
        interface, port, kind, direction = key
        (a, far), (b, _) = flat[key], model[key]
        at_memory = far.rsplit("/", 1)[0] in memories
        through_memory += at_memory
        if a is None or b is None:
            unpathed += 1
            check(a is None and b is None, f"{where} {port} {kind} {direction}: "
                  f"{'no path' if a is None else a} flat, {'no path' if b is None else b} model")
            continue
        # Positive is on the safe side at the top
        worse = a - b if kind == "clock_to_output_min" else b - a
        differences.append(worse)
        ok = -OPTIMISTIC_PS <= worse <= PESSIMISTIC_PS
        print(f"{'pass' if ok else 'FAIL'}: {where} {interface} {port} {kind} {direction}: "
              f"flat {a:.2f} ps, model {b:.2f} ps, {worse:+.2f} ps on the safe side"
              f"{', worst path at ' + far + ' (typical view only)' if at_memory else ''}")
        if not ok:
            failures.append(f"{where} {port} {kind} {direction} off by {worse:+.2f} ps")
        if kind not in worst or abs(worse) > abs(worst[kind][0]):
            worst[kind] = (worse, port, direction)
    check(bool(differences), f"{where}: {len(differences)} values compared, {unpathed} without a path on either side")
    for kind, (worse, port, direction) in sorted(worst.items()):
        print(f"info: {where} worst {kind}: {worse:+.2f} ps at {port} {direction}")
    if differences:
        print(f"info: {where}: the model reads from {min(differences):+.2f} to {max(differences):+.2f} ps on the "
              f"safe side of the flat timing")
    print(f"info: {where}: {through_memory} compared values have their worst path at a memory macro")
    if check(searched is not None, f"{where}: memory macros searched for port paths"):
        print(f"info: {searched}")
        ports = {start if "/" not in start else end for start, end in macros}
        buses = {}
        for port in ports:
            buses.setdefault(port.split("[")[0], []).append(port)
        named = [bits[0] if len(bits) == 1 else f"{bus} ({len(bits)} bits)" for bus, bits in sorted(buses.items())]
        print(f"info: {len(macros)} port paths end or start at a memory macro, at {', '.join(named) or 'no port'}")


# Constraints

def sdc_periods(text):
    return {name: float(period) for period, name in
            re.findall(r"^create_clock -name \S+ -period (\S+) \[get_ports \{?([^}\]]+?)\}?\]", text, re.M)}


def check_sdc(views, settings):
    known = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
             "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
             "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_fanout",
             "set_max_capacitance", "set_driving_cell", "set_load", "set_input_transition", "set_clock_latency",
             "set_clock_transition", "set_clock_groups", "set_disable_timing", "set_clock_sense", "set_sense"}
    for mode in MODES:
        path = views / f"{TOP}_{mode}.sdc"
        text = path.read_text()
        commands = [line.strip() for line in text.replace("\\\n", " ").splitlines()]
        commands = [line for line in commands if line and not line.startswith("#")]
        unknown = sorted({line.split()[0] for line in commands if line.split()[0] not in known})
        check(not unknown, f"{path.name}: {len(commands)} commands, all plain SDC"
              f"{'' if not unknown else ', also ' + ' '.join(unknown)}")
        outside = sorted({word for line in commands
                          for word in re.findall(r"\$\w+|/opt/\S+|constraints/\S+", re.sub(r"\{[^}]*\}", "", line))})
        check(not outside, f"{path.name}: no variable or outside file{'' if not outside else ', has ' + ' '.join(outside[:4])}")
        clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
        check(sorted(clocks) == ["core_clk", "fabric_clk"], f"{path.name}: clocks {' '.join(clocks)}")
        if mode == "func":
            period = sdc_periods(text).get("core_clk")
            check(period == float(settings["CORE_PERIOD"]), f"{path.name}: core_clk period {period} ps, "
                  f"CORE_PERIOD {settings['CORE_PERIOD']} ps")


# Files

def check_files(views, gds):
    signatures = {".gds": b"\x00\x06\x00\x02", ".lef": b"", ".v": b"", ".lib": b"", ".spef": b"*SPEF", ".sdc": b"#"}
    for name in view_files():
        path = views / name
        if not check(path.is_file() and path.stat().st_size > 0, f"{name} written"):
            continue
        with path.open("rb") as file:
            head = file.read(4096)
        if name.endswith(".v"):
            ok = f"module {TOP} (".encode() in head
        elif name.endswith(".lef"):
            ok = b"VERSION" in head and f"MACRO {TOP}".encode() in path.read_bytes()
        elif name.endswith(".lib"):
            ok = f"library ({name[:-4]})".encode() in head
        elif name.endswith(".spef"):
            ok = head.startswith(signatures[".spef"]) and f'*DESIGN "{TOP}"'.encode() in head
        else:
            ok = head.startswith(signatures[path.suffix])
        check(ok, f"{name} has the header of its format")
    spefs = [views / f"{TOP}_{corner}.spef" for corner in CORNERS]
    if all(path.is_file() for path in spefs):
        digests = {digest(path) for path in spefs}
        print(f"info: the RC rules hold one model, so the corners' SPEF files are "
              f"{'identical' if len(digests) == 1 else 'different'}")
    copy = views / f"{TOP}.gds"
    if copy.is_file():
        check(digest(copy) == digest(gds), f"{copy.name} is a copy of {gds}")


def digest(path):
    hasher = hashlib.sha256()
    with Path(path).open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Damaged copies

def linked_copy(views, target, replaced):
    """A folder of links to the views, with the named files left for a damaged copy."""
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in view_files():
        if name not in replaced and (views / name).exists():
            (target / name).symlink_to((views / name).resolve())
    return target


def damage(views, out, def_file):
    _, die, _ = read_def_pins(def_file)
    lef = (views / f"{TOP}.lef").read_text()

    # Move desc_valid from the west edge to the east edge
    width = die[2] / 1000

    def mirror(match):
        x0, x1 = float(match.group(2)), float(match.group(4))
        return f"{match.group(1)}{width - x1:.3f}{match.group(3)}{width - x0:.3f}{match.group(5)}"

    moved, count = re.subn(r"(PIN desc_valid\n(?:.*\n)*?\s+RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;)", mirror, lef, count=1)
    check_damage(count, "desc_valid moved to the east edge")
    (linked_copy(views, out / "lef_edge", {f"{TOP}.lef"}) / f"{TOP}.lef").write_text(moved)

    # Block part of the second reserved band on M7
    blocked, count = re.subn(r"(\n    LAYER M7 ;\n)", r"\1     RECT  15.000 10.000 16.000 20.000 ;\n", lef, count=1)
    check_damage(count, "M7 blockage inside the band at x 14.4 um")
    (linked_copy(views, out / "lef_band", {f"{TOP}.lef"}) / f"{TOP}.lef").write_text(blocked)

    # Make one setup arc of each mode's model 30 ps too short at SS, and drop one from each
    func_model = f"{model_name('func', 'SS')}.lib"
    shift_model = f"{model_name('shift', 'SS')}.lib"
    library = (views / func_model).read_text()
    shift_library = (views / shift_model).read_text()
    shortened = linked_copy(views, out / "lib_setup", {func_model, shift_model})
    (shortened / func_model).write_text(shorten_setup(library, "desc_valid", "core_clk", 30))
    (shortened / shift_model).write_text(shorten_setup(shift_library, "scan_in[0]", "core_clk", 30))
    (linked_copy(views, out / "lib_arc", {func_model}) / func_model).write_text(drop_setup(library, "desc_valid", "core_clk"))
    (linked_copy(views, out / "lib_shift_arc", {shift_model}) / shift_model).write_text(
        drop_setup(shift_library, "scan_in[0]", "core_clk"))

    # Source the project's constraints from the functional mode
    sdc = (views / f"{TOP}_func.sdc").read_text()
    (linked_copy(views, out / "sdc_source", {f"{TOP}_func.sdc"}) / f"{TOP}_func.sdc").write_text(
        sdc + "source constraints/common.sdc\n")
    print("check_views: sdc_source sources constraints/common.sdc")

    # Shorten the core_clk period of the functional mode by 100 ps
    period = sdc_periods(sdc)["core_clk"]
    short, count = re.subn(r"^(create_clock -name core_clk -period )\S+", lambda match: f"{match.group(1)}{period - 100:.4f}",
                           sdc, count=1, flags=re.M)
    check_damage(count, f"core_clk at {period - 100:.1f} ps in the functional mode")
    (linked_copy(views, out / "sdc_period", {f"{TOP}_func.sdc"}) / f"{TOP}_func.sdc").write_text(short)

    # Raise the minimum period of core_clk at SS past the constraints' period
    minimum = re.compile(r'(pin\("core_clk"\) \{.*?timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")'
                         r'[^"]*', re.S)
    raised, count = minimum.subn(lambda match: f"{match.group(1)}{period + 10:.5f}", library, count=1)
    check_damage(count, f"minimum period of core_clk at SS {period + 10:.1f} ps")
    (linked_copy(views, out / "lib_period", {f"{TOP}_SS.lib"}) / f"{TOP}_SS.lib").write_text(raised)

    # Leave out the TT parasitics and cut the GDS short
    missing = linked_copy(views, out / "files_missing", {f"{TOP}_TT.spef", f"{TOP}.gds"})
    with (views / f"{TOP}.gds").open("rb") as file:
        (missing / f"{TOP}.gds").write_bytes(file.read(1 << 16))
    print("check_views: files_missing lacks the TT parasitics and holds a cut GDS")


def setup_arc(pin, clock):
    """The setup arc of a model pin against a clock, within that pin's group."""
    return re.compile(rf'(\n    pin\("{re.escape(pin)}"\) \{{(?:(?!\n    pin\().)*?)(\n      timing\(\) \{{\s*'
                      rf'related_pin : "{clock}";\s*timing_type : setup_rising;\s*rise_constraint\(\w+\) \{{\s*values\()'
                      r'(.*?)(\);.*?\n      \})', re.S)


def shorten_setup(library, pin, clock, picoseconds):
    def shorten(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - picoseconds:.2f}", match.group(3))
        return match.group(1) + match.group(2) + numbers + match.group(4)

    shortened, count = setup_arc(pin, clock).subn(shorten, library, count=1)
    check_damage(count, f"{pin} setup at SS {picoseconds} ps shorter in library {library_name(library)}")
    return shortened


def drop_setup(library, pin, clock):
    dropped, count = setup_arc(pin, clock).subn(lambda match: match.group(1), library, count=1)
    check_damage(count, f"{pin} setup arc against {clock} at SS dropped from library {library_name(library)}")
    return dropped


def library_name(library):
    match = re.search(r"^library \((\S+)\)", library, re.M)
    return match.group(1) if match else "without a name"


def check_damage(count, text):
    if count != 1:
        sys.exit(f"check_views: could not make the damage '{text}'")
    print(f"check_views: damaged copy with {text}")


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the final layout and its timing.")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF")
    parser.add_argument("--gds", type=Path, help="final GDS that the views copy")
    parser.add_argument("--config", type=Path, help="flow settings with the M7 bands")
    parser.add_argument("--signoff", type=Path, help="sign-off settings with the constant outputs")
    parser.add_argument("--timing", type=Path, help="folder of the flat and model port timing")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--only", choices=["files", "lef", "liberty", "timing", "sdc"], action="append")
    parser.add_argument("--damage", type=Path, metavar="FOLDER", help="write damaged copies of the views and stop")
    args = parser.parse_args()

    try:
        if args.damage:
            damage(args.views, args.damage, args.def_file)
            return 0
        parts = args.only or ["files", "lef", "liberty", "sdc", "timing"]
        needed = {"files": "gds", "lef": "config", "liberty": "signoff", "timing": "timing", "sdc": "config"}
        for part in parts:
            if part in needed and getattr(args, needed[part]) is None:
                parser.error(f"the {part} check needs --{needed[part]}")
        for part in parts:
            if part == "files":
                check_files(args.views, args.gds)
            elif part == "lef":
                check_lef(args.views, args.def_file, read_settings(args.config))
            elif part == "liberty":
                check_liberty(args.views, args.def_file, args.signoff, args.modes)
            elif part == "sdc":
                check_sdc(args.views, read_settings(args.config))
            elif part == "timing":
                check_timing(args.timing, args.modes, args.corners)
    except (Unparsed, OSError, KeyError, StopIteration) as error:
        check(False, f"could not read: {error}")

    if failures:
        print(f"check_views: {len(failures)} failed")
        return 1
    print("check_views: every view check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
