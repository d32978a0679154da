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


def check_lef(views, def_file, settings, tech_lef):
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

    # Blockages over the die on M1 to M6
    blocked = {}
    for layer, rect in macro["obstructions"]:
        blocked.setdefault(layer, []).append(tuple(to_dbu(value) for value in rect))
    open_layers = [f"M{n}" for n in range(1, 7) if not any(covers(rect, die) for rect in blocked.get(f"M{n}", []))]
    check(not open_layers, f"M1 to M6 blocked over the die{'' if not open_layers else ', open on ' + ' '.join(open_layers)}")

    # Every M7 shape of the block under the M7 blockage
    tech = read_tech_m7(tech_lef)
    _, _, tracks, shapes = read_def_m7(def_file, tech)
    strips = blocked.get("M7", [])
    bare = [f"{kind} at x {part[0] / def_dbu} y {part[1] / def_dbu}" for kind, rects in shapes.items() for rect in rects
            for part in uncovered(rect, strips)[:1]]
    kinds = ", ".join(f"{len(rects)} {kind}" for kind, rects in shapes.items())
    check(not bare, f"{sum(len(rects) for rects in shapes.values())} M7 shapes of the DEF ({kinds}) under the "
          f"{len(strips)} M7 blockages{'' if not bare else f', but not {len(bare)} of them, such as ' + ', '.join(bare[:4])}")

    # M7 blockage clear of each band edge by the M7 spacing, and a wire usable on each band's outermost tracks.
    # The technology counts a blockage at its own width (USEMINSPACING OBS OFF), so a wide strip takes the spacing
    # table's value.
    close = []
    counts = []
    for band in bands:
        for rect in strips:
            space = to_dbu(m7_spacing(tech, (rect[2] - rect[0]) / def_dbu))
            left = band[0] > die[0] and rect[0] < band[0] and band[0] - space < rect[2]
            right = band[2] < die[2] and band[2] < rect[2] and rect[0] < band[2] + space
            if left or right:
                edge_x = band[0] if left else band[2]
                gap = band[0] - rect[2] if left else rect[0] - band[2]
                close.append(f"blockage {rect[0] / def_dbu} to {rect[2] / def_dbu} is {gap / def_dbu:.3f} um from the "
                             f"band edge at {edge_x / def_dbu}, under {space / def_dbu:.3f} um")
        band_tracks = [track for track in tracks if band[0] <= track <= band[2]]
        if not band_tracks:
            close.append(f"no M7 track in the band at x {band[0] / def_dbu}")
            continue
        usable = usable_tracks(band_tracks, strips + shapes["pin"], tech, def_dbu)
        close += [f"the band track at x {track / def_dbu} is not usable" for track in (band_tracks[0], band_tracks[-1])
                  if track not in usable]
        counts.append(f"{len(usable)}/{len(band_tracks)}")
    check(not close, f"M7 blockage at least the M7 spacing from the {len(bands)} bands' edges, and a wire usable on "
          f"each band's outermost tracks{'' if not close else ', but ' + '; '.join(close[:4])}")
    print(f"info: usable M7 tracks in each band, west to east: {' '.join(counts)}")


# M7 rules of the technology and the block's M7 shapes in the final DEF

def read_tech_m7(path):
    """M7 width, spacing and spacing table, whether obstructions count at minimum width (not unless the technology
    says USEMINSPACING OBS ON), and the M7 parts of the technology's fixed vias, in microns."""
    tech = {"width": None, "spacing": None, "table": [], "minimum_obstruction": False, "vias": {}}
    block = None
    via = None
    layer = None
    in_table = False
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if block is None:
            if words[:2] == ["USEMINSPACING", "OBS"]:
                tech["minimum_obstruction"] = words[2] == "ON"
            elif words[0] == "LAYER" and len(words) == 2:
                block = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                block, via, layer = words[1], [], None
            continue
        if words == ["END", block]:
            if via is not None:
                tech["vias"][block] = via
            block, via, in_table = None, None, False
            continue
        if via is not None:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == "M7":
                via.append(tuple(float(value) for value in words[1:5]))
            continue
        if block != "M7":
            continue
        if words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table and words[0] == "PARALLELRUNLENGTH":
            if len(words) != 2:
                raise Unparsed(f"{path}:{number}: M7 spacing table with more than one run length")
        elif in_table and words[0] == "WIDTH" and len(words) == 3:
            tech["table"].append((float(words[1]), float(words[2])))
            in_table = not line.endswith(";")
        elif words[0] == "WIDTH" and len(words) == 2:
            tech["width"] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 2:
            tech["spacing"] = float(words[1])
    if tech["width"] is None or tech["spacing"] is None:
        raise Unparsed(f"{path}: no M7 WIDTH or SPACING")
    return tech


def m7_spacing(tech, width):
    """Spacing that a minimum-width M7 wire keeps to a shape of the given width, in microns."""
    if tech["minimum_obstruction"]:
        width = tech["width"]
    spacing = tech["spacing"]
    for threshold, value in tech["table"]:
        if max(width, tech["width"]) > threshold or threshold == 0:
            spacing = max(spacing, value)
    return spacing


def def_section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise Unparsed(f"{path}: no {name} section")
    return match.group(2)


def def_via_m7(text, path, tech, dbu):
    """M7 rectangles of every via that the DEF defines or takes from the technology, in DEF units."""
    vias = {name: [tuple(round(value * dbu) for value in rect) for rect in rects] for name, rects in tech["vias"].items()}
    for statement in def_section(text, "VIAS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unparsed(f"{path}: via statement '{' '.join(words[:6])}'")
        name = words[1]
        rects = []
        if "VIARULE" in words:
            value = {}
            index = 2
            while index < len(words):
                if words[index] == "+":
                    key = words[index + 1]
                    count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                             "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
                    if count is None:
                        raise Unparsed(f"{path}: via {name} keyword {key}")
                    value[key] = words[index + 2:index + 2 + count]
                    index += 2 + count
                else:
                    raise Unparsed(f"{path}: via {name} at '{words[index]}'")
            bottom, _, top = value["LAYERS"]
            rows, columns = (int(number) for number in value.get("ROWCOL", ["1", "1"]))
            cut_x, cut_y = (int(number) for number in value["CUTSIZE"])
            space_x, space_y = (int(number) for number in value["CUTSPACING"])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = (int(number) for number in value.get("ORIGIN", ["0", "0"]))
            offsets = [int(number) for number in value.get("OFFSET", ["0", "0", "0", "0"])]
            enclosure = [int(number) for number in value["ENCLOSURE"]]
            for layer, (enclose_x, enclose_y), (offset_x, offset_y) in ((bottom, enclosure[:2], offsets[:2]),
                                                                        (top, enclosure[2:], offsets[2:])):
                if layer == "M7":
                    x, y = origin_x + offset_x, origin_y + offset_y
                    rects.append((x - width // 2 - enclose_x, y - height // 2 - enclose_y,
                                  x + (width + 1) // 2 + enclose_x, y + (height + 1) // 2 + enclose_y))
        else:
            for layer, *corners in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                if layer == "M7":
                    x0, y0, x1, y1 = (int(value) for value in corners)
                    rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if "POLYGON" in statement:
                raise Unparsed(f"{path}: via {name} has a polygon")
        vias[name] = rects
    return vias


def turned_via(rect, orient):
    (a, b), (c, d) = turn(rect[0], rect[1], orient), turn(rect[2], rect[3], orient)
    return min(a, c), min(b, d), max(a, c), max(b, d)


def routed_m7(words, start, special, widths, vias, path, net):
    """M7 rectangles of one routed statement from its layer name onwards, with the index where it ends."""
    rects = []
    index = start
    layer = words[index]
    index += 1
    width = widths.get(layer)
    if special:
        width = int(words[index])
        index += 1
        while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
    extension = 0 if special else (width or 0) // 2
    point = None
    after_via = False
    while index < len(words) and words[index] not in ("NEW", "+", ";"):
        word = words[index]
        if word == "(" and after_via:
            raise Unparsed(f"{path}: net {net} has a path that goes on after a via")
        if word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "VIRTUAL":
            point = (int(words[index + 2]), int(words[index + 3]), None)
            index += 5
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            end = int(values[2]) if len(values) > 2 else extension
            if point is not None and point[2] is not None and layer == "M7":
                if width is None:
                    raise Unparsed(f"{path}: net {net} has an M7 wire of no known width")
                x0, y0, start_end = point
                if x0 == x:
                    rects.append((x - width // 2, min(y0, y) - (start_end if y0 < y else end),
                                  x + width // 2, max(y0, y) + (end if y0 < y else start_end)))
                elif y0 == y:
                    rects.append((min(x0, x) - (start_end if x0 < x else end), y - width // 2,
                                  max(x0, x) + (end if x0 < x else start_end), y + width // 2))
                else:
                    raise Unparsed(f"{path}: net {net} has a diagonal M7 wire")
            point = (x, y, end)
            index = close + 1
        elif word == "RECT":
            if layer == "M7":
                dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                rects.append((point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
            index += 7
        else:
            if word not in vias:
                raise Unparsed(f"{path}: net {net} uses via {word}, defined neither in the DEF nor the technology")
            orient = "N"
            if words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = words[index + 1]
                index += 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if words[index + 1] == "DO":
                columns, rows, step_x, step_y = (int(value) for value in words[index + 2:index + 9:2])
                index += 8
            for rect in vias[word]:
                x0, y0, x1, y1 = turned_via(rect, orient)
                for column in range(columns):
                    for row in range(rows):
                        x, y = point[0] + column * step_x, point[1] + row * step_y
                        rects.append((x + x0, y + y0, x + x1, y + y1))
            index += 1
            after_via = True
    return rects, index


def read_def_m7(path, tech):
    """Die, M7 track positions and every M7 shape of the block in the final DEF, by kind, in DEF units."""
    text = Path(path).read_text()
    dbu, die, pins = read_def_pins(path)
    tracks = set()
    for start, count, step in re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER M7 ;",
                                         text, re.M):
        tracks |= {int(start) + number * int(step) for number in range(int(count))}
    if not tracks:
        raise Unparsed(f"{path}: no M7 tracks in x")
    vias = def_via_m7(text, path, tech, dbu)
    rule_widths = {}
    rules = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    for rule in (rules.group(1).split(";") if rules else []):
        name = re.search(r"-\s+(\S+)", rule)
        if name:
            rule_widths[name.group(1)] = {layer: int(width) for layer, width in
                                          re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    default_widths = {"M7": round(tech["width"] * dbu)}
    shapes = {"special wire": [], "wire": [], "pin": []}
    for name, pin in pins.items():
        shapes["pin"] += [tuple(shape[1:]) for shape in pin["shapes"] if shape[0] == "M7"]
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        kind = "special wire" if special else "wire"
        for statement in def_section(text, section, path).split(";\n"):
            if "M7" not in statement and not any(via in statement for via, rects in vias.items() if rects):
                continue
            words = statement.split() + [";"]
            net = words[1] if len(words) > 1 else "?"
            widths = dict(default_widths)
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
            if rule and not special:
                widths.update(rule_widths.get(rule.group(1), {}))
            index = 0
            while index < len(words):
                word = words[index]
                if word == "NEW" or (word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
                    start = index + 1 if word == "NEW" else index + 2
                    rects, index = routed_m7(words, start, special, widths, vias, path, net)
                    shapes[kind] += rects
                elif word == "+" and words[index + 1] == "SHIELD":
                    rects, index = routed_m7(words, index + 3, special, widths, vias, path, net)
                    shapes[kind] += rects
                elif word == "+" and words[index + 1] == "RECT" and special:
                    x0, y0, x1, y1 = (int(value) for value in (words[index + 4], words[index + 5], words[index + 8],
                                                               words[index + 9]))
                    if words[index + 2] == "M7":
                        shapes[kind].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    index += 11
                elif word == "+" and words[index + 1] == "POLYGON" and words[index + 2] == "M7":
                    raise Unparsed(f"{path}: net {net} has an M7 polygon")
                else:
                    index += 1
    return dbu, die, sorted(tracks), shapes


def uncovered(shape, covers):
    """Parts of a rectangle that no rectangle of a list covers."""
    parts = [shape]
    for cover in covers:
        left = []
        for part in parts:
            if not overlaps(part, cover):
                left.append(part)
                continue
            x0, y0, x1, y1 = part
            if x0 < cover[0]:
                left.append((x0, y0, cover[0], y1))
            if cover[2] < x1:
                left.append((cover[2], y0, x1, y1))
            middle = (max(x0, cover[0]), max(y0, cover[1]), min(x1, cover[2]), min(y1, cover[3]))
            if y0 < cover[1]:
                left.append((middle[0], y0, middle[2], cover[1]))
            if cover[3] < y1:
                left.append((middle[0], cover[3], middle[2], y1))
        parts = left
        if not parts:
            break
    return parts


def usable_tracks(tracks, blockers, tech, dbu):
    """Tracks on which a minimum-width M7 wire over the whole die keeps the M7 spacing to every blocking shape."""
    half = round(tech["width"] * dbu) // 2
    clearances = [(rect[0], rect[2], round(m7_spacing(tech, (rect[2] - rect[0]) / dbu) * dbu)) for rect in blockers]
    return [track for track in tracks
            if all(track + half + space <= x0 or x1 + space <= track - half for x0, x1, space in clearances)]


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
        side = f"{worse:.2f} ps pessimistic" if worse >= 0 else f"{-worse:.2f} ps optimistic"
        print(f"{'pass' if ok else 'FAIL'}: {where} {interface} {port} {kind} {direction}: "
              f"flat {a:.2f} ps, model {b:.2f} ps, {side}"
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


def damage(views, out, def_file, settings, tech_lef):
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

    # Shorten the first M7 strip by an M7 width, which uncovers the block's westmost M7 shapes in its gap, and
    # widen it back to the edge of the first band
    strip = re.compile(r"(\n    LAYER M7 ;\n\s+RECT\s+)(\S+)(\s)")
    width = read_tech_m7(tech_lef)["width"]
    shortened, count = strip.subn(lambda match: f"{match.group(1)}{float(match.group(2)) + width:.3f}{match.group(3)}",
                                  lef, count=1)
    check_damage(count, f"first M7 strip {width} um shorter at its west end")
    (linked_copy(views, out / "lef_cover", {f"{TOP}.lef"}) / f"{TOP}.lef").write_text(shortened)
    band_edge = (die[0] + round(float(settings["BAND_WIDTH"]) * 1000)) / 1000
    widened, count = strip.subn(lambda match: f"{match.group(1)}{band_edge:.3f}{match.group(3)}", lef, count=1)
    check_damage(count, f"first M7 strip widened to the band edge at {band_edge:.3f} um")
    (linked_copy(views, out / "lef_spacing", {f"{TOP}.lef"}) / f"{TOP}.lef").write_text(widened)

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
    parser.add_argument("--tech-lef", type=Path, help="technology LEF with the M7 rules and vias")
    parser.add_argument("--signoff", type=Path, help="sign-off settings with the constant outputs")
    parser.add_argument("--timing", type=Path, help="folder of the flat and model port timing")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--only", choices=["files", "lef", "liberty", "timing", "sdc"], action="append")
    parser.add_argument("--damage", type=Path, metavar="FOLDER", help="write damaged copies of the views and stop")
    args = parser.parse_args()

    try:
        if args.damage:
            if args.config is None or args.tech_lef is None:
                parser.error("damaged copies need --config and --tech-lef")
            damage(args.views, args.damage, args.def_file, read_settings(args.config), args.tech_lef)
            return 0
        parts = args.only or ["files", "lef", "liberty", "sdc", "timing"]
        needed = {"files": ["gds"], "lef": ["config", "tech_lef"], "liberty": ["signoff"], "timing": ["timing"],
                  "sdc": ["config"]}
        for part in parts:
            for argument in needed[part]:
                if getattr(args, argument) is None:
                    parser.error(f"the {part} check needs --{argument.replace('_', '-')}")
        for part in parts:
            if part == "files":
                check_files(args.views, args.gds)
            elif part == "lef":
                check_lef(args.views, args.def_file, read_settings(args.config), args.tech_lef)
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
