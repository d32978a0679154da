#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import bisect
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# Expected orientation of each macro, found by instance name. A configuration with NORTH_MACROS names its own
# north row, west to east, in place of the three transpose RAMs.
NORTH_ROW = ["g_pipeline[0].u_fft.u_transpose_ram.u_macro", "g_pipeline[2].u_fft.u_transpose_ram.u_macro",
             "g_pipeline[1].u_fft.u_transpose_ram.u_macro"]
MACROS = {
    "g_pipeline[0].u_fft.u_transpose_ram.u_macro": ("fakeram_256x128", "FN"),
    "g_pipeline[1].u_fft.u_transpose_ram.u_macro": ("fakeram_256x128", "N"),
    "g_pipeline[2].u_fft.u_transpose_ram.u_macro": ("fakeram_256x128", "N"),
    "g_slot[0].u_tile_ram.u_macro": ("fakeram_256x64", "FN"),
    "g_slot[1].u_tile_ram.u_macro": ("fakeram_256x64", "N"),
    "g_slot[2].u_tile_ram.u_macro": ("fakeram_256x64", "FN"),
    "g_slot[3].u_tile_ram.u_macro": ("fakeram_256x64", "N"),
    "u_read_fifo.u_ram.u_macro": ("fakeregfile_64x64", "FN"),
    "u_write_fifo.u_ram.u_macro": ("fakeregfile_64x64", "N"),
}

# Die edge of each port
SIDES = [
    (("desc_*", "core_clk"), "west"),
    (("axi_*", "fabric_clk"), "south"),
    (("scan_*", "test_mode", "core_rst_n", "fabric_rst_n"), "east"),
]

LAYERS = {f"M{n}" for n in range(1, 8)} | {f"V{n}" for n in range(0, 7)}
SIGNAL_LAYERS = {f"M{n}" for n in range(2, 8)}
SUPPLY_NETS = ("VDD", "VSS")
STACK_CUTS = {"V2", "V3", "V4"}
CLOCK_PASS = {"ICG": "CLK", "BUF": "A", "HB": "A", "INV": "A", "CKINV": "A"}

failures = []


def check(ok, text):
    print(f"{'pass' if ok else 'FAIL'}: {text}", flush=True)
    if not ok:
        failures.append(text)


def unescape(name):
    return name.replace("\\", "")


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


def planned_macros(settings):
    """North row and the orientation of every macro for this configuration."""
    if "NORTH_MACROS" not in settings:
        return NORTH_ROW, MACROS
    words = settings["NORTH_MACROS"].split()
    north = words[0::2]
    planned = {name: entry for name, entry in MACROS.items() if "u_transpose_ram" not in name}
    for name, orient in zip(words[0::2], words[1::2]):
        planned[name] = ("fakeram_256x128", {"R0": "N", "MY": "FN"}.get(orient, orient))
    return north, planned


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layers.append(words[1])
            elif words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = macro
            elif macro is not None and words[0] == "CLASS":
                macro["class"] = words[1]
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
            elif macro is not None and pin and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return masters, layers


def read_lef_vias(paths):
    """Layers of every fixed via in the LEF files."""
    vias = {}
    for path in paths:
        via = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2 and ";" not in words and via is None:
                via = words[1]
                vias[via] = set()
            elif via is not None and words[0] == "LAYER" and len(words) >= 2:
                vias[via].add(words[1])
            elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    return vias


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+)\s+\d+\s*;\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for chunk in body.split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            yield words[1:]


def points(words, start):
    """Read ( x y ) groups from position start; '*' repeats the last value."""
    result = []
    index = start
    last = [None, None]
    while index + 3 < len(words) + 1 and index < len(words) and words[index] == "(":
        values = []
        for offset, word in enumerate(words[index + 1:index + 3]):
            values.append(last[offset] if word == "*" else int(word))
        last = values
        result.append(tuple(values))
        index += 4 if words[index + 3] == ")" else 5
    return result, index


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))
    design["layers_used"] = set(re.findall(r"\b(?:LAYER|ROUTED|NEW|RECT|POLYGON)\s+(M\d+|V\d+|Pad)\b", text))
    parts = sections(text)

    components = {}
    for words in statements(parts.get("COMPONENTS", "")):
        name, master = unescape(words[0]), words[1]
        entry = {"master": master, "status": "UNPLACED", "at": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["status"] = word
                entry["at"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
        components[name] = entry
    design["components"] = components

    pins = {}
    for words in statements(parts.get("PINS", "")):
        entry = {"layer": None, "at": None, "direction": None, "net": None, "shape": None, "orient": "N"}
        for index, word in enumerate(words):
            if word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
                corners = points(words, index + 2)[0]
                entry["shape"] = corners[0] + corners[1]
            elif word in ("PLACED", "FIXED") and entry["at"] is None:
                entry["at"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "NET":
                entry["net"] = unescape(words[index + 1])
        pins[unescape(words[0])] = entry
    design["pins"] = pins

    blockages = []
    for words in statements(parts.get("BLOCKAGES", "")):
        kind = words[1] if words[0] == "LAYER" else words[0]
        for index, word in enumerate(words):
            if word == "RECT":
                (x0, y0), (x1, y1) = points(words, index + 1)[0][:2]
                blockages.append((kind, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    design["blockages"] = blockages

    wires = []
    followpins = []
    special_vias = []
    for words in statements(parts.get("SPECIALNETS", "")):
        net = words[0]
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
                layer = words[index + 1]
                width = int(words[index + 2]) if words[index + 2].isdigit() else 0
                shape = None
                start = index + 3
                while start < len(words) and words[start] != "(":
                    if words[start] in ("NEW", ";"):
                        break
                    if words[start] == "SHAPE" and start + 1 < len(words):
                        shape = words[start + 1]
                    start += 1
                corners, index = points(words, start)
                if len(corners) >= 2 and width:
                    (x0, y0), (x1, y1) = corners[0], corners[-1]
                    half = width // 2
                    if x0 == x1:
                        wires.append((net, layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
                    else:
                        wires.append((net, layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
                    if shape == "FOLLOWPIN":
                        followpins.append(wires[-1])
                elif len(corners) == 1 and index < len(words) and words[index] not in ("NEW", "+", ";"):
                    (x, y), via = corners[0], words[index]
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if index + 7 < len(words) and words[index + 1] == "DO":
                        columns, rows, step_x, step_y = (int(words[index + n]) for n in (2, 4, 6, 7))
                        index += 7
                    for column in range(columns):
                        for row in range(rows):
                            special_vias.append((net, via, x + column * step_x, y + row * step_y))
                    index += 1
                continue
            if words[index] == "RECT" and index + 1 < len(words):
                layer = words[index + 1]
                corners, index = points(words, index + 2)
                (x0, y0), (x1, y1) = corners[:2]
                wires.append((net, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                continue
            index += 1
    design["special_wires"] = wires
    design["followpins"] = followpins
    design["special_vias"] = special_vias

    design["vias"] = via_definitions(parts.get("VIAS", ""))

    nets = {}
    for words in statements(parts.get("NETS", "")):
        members = []
        index = 1
        while index + 2 < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        nets[unescape(words[0])] = members
    design["nets"] = nets
    return design


def via_definitions(body):
    """Layers of every via in a DEF VIAS section."""
    vias = {}
    for words in statements(body):
        if "LAYERS" in words:
            start = words.index("LAYERS")
            vias[words[0]] = set(words[start + 1:start + 4])
        else:
            vias[words[0]] = {words[index + 1] for index, word in enumerate(words[:-1]) if word in ("RECT", "POLYGON")}
    return vias


def pin_rect(pin):
    """The pin shape on the die, turned by the pin's orientation."""
    x0, y0, x1, y1 = pin["shape"]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
            "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[pin["orient"]]
    (a, b), (c, d) = turn(x0, y0), turn(x1, y1)
    x, y = pin["at"]
    return (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def damage(source, target):
    """Write a copy with four faults that the check must find."""
    text = Path(source).read_text()

    # Turn the transpose RAM of pipeline 0 to R180
    text, turned = re.subn(r"(- g_pipeline\\\[0\\\]\.u_fft\.u_transpose_ram\.u_macro fakeram_256x128 .*?\) )FN( ;)",
                           r"\1S\2", text, count=1, flags=re.S)

    # Move desc_valid from the west edge to the east edge
    die_right = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (\d+) \d+ \)", text).group(1))
    text, moved = re.subn(r"(- desc_valid \+ NET desc_valid .*?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \) N ;)",
                          lambda m: f"{m.group(1)}{die_right - int(m.group(2))}{m.group(3)}", text, count=1, flags=re.S)

    # Drop the M7 blockage over the first band
    text, dropped = re.subn(r"\s*- LAYER M7\s+RECT \( 0 -?\d+ \) \( \d+ \d+ \) ;", "", text, count=1)

    # Strip the V2 to V4 vias from the VDD strap that holds the most of them
    stack = {name for name, layers in via_definitions(sections(text).get("VIAS", "")).items() if layers & STACK_CUTS}
    net = re.search(r"^SPECIALNETS.*?(^\s*- VDD\b.*?;\s*$)", text, re.M | re.S)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    via_line = re.compile(r"^\s*NEW M\d+ 0 (?:\+ SHAPE \w+ )?\( (\d+) -?\d+ \) (\S+)\s*\n", re.M)
    strap_x = None
    stripped = 0
    if net:
        counts = defaultdict(int)
        for match in via_line.finditer(text, net.start(1), net.end(1)):
            if match.group(2) in stack:
                counts[match.group(1)] += 1
        if counts:
            strap_x = max(sorted(counts, key=int), key=lambda x: counts[x])
            block = via_line.sub(lambda m: "" if m.group(1) == strap_x and m.group(2) in stack else m.group(0),
                                 text[net.start(1):net.end(1)])
            stripped = counts[strap_x]
            text = text[:net.start(1)] + block + text[net.end(1):]

    if (turned, moved, dropped) != (1, 1, 1) or not stripped:
        sys.exit(f"check_floorplan: expected one of each change, made {turned} turns, {moved} moves, {dropped} drops, "
                 f"{stripped} vias stripped")
    Path(target).write_text(text)
    print(f"check_floorplan: wrote {target} with a macro turned to R180, desc_valid on the east edge, one M7 band open "
          f"and {stripped} vias stripped from the VDD strap at x {int(strap_x) / dbu:.3f} um")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan rules.")
    parser.add_argument("def_file")
    parser.add_argument("--damage", metavar="COPY", help="write a damaged copy of the DEF and stop")
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--routed", action="store_true", help="also hold the routed wires to the M7 bands")
    args = parser.parse_args()
    if args.damage:
        damage(args.def_file, args.damage)
        return 0
    if not args.config:
        parser.error("the check needs --config")

    settings = read_settings(args.config)
    north_row, planned = planned_macros(settings)
    masters, tech_layers = read_lefs(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = design["die"]
    core = tuple(round(float(value) * dbu) for value in settings["CORE_AREA"].split())
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    components = design["components"]
    print(f"check_floorplan: {args.def_file}, {len(components)} components, {len(design['nets'])} nets")

    def box(name):
        entry = components[name]
        width, height = masters[entry["master"]]["size"]
        x, y = entry["at"]
        return (x, y, x + round(width * dbu), y + round(height * dbu))

    def area(name):
        width, height = masters[components[name]["master"]]["size"]
        return width * height

    # Frozen outline and utilization
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    frozen = tuple(round(float(value) * dbu) for value in settings["DIE_AREA"].split())
    check(die == frozen, f"die {width:.3f} x {height:.3f} um, frozen outline {settings['DIE_AREA']}")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in masters})
    check(not unknown, f"every master has a LEF view{'' if not unknown else ', missing ' + ' '.join(unknown[:5])}")
    if unknown:
        return finish()
    placed = sum(area(name) for name in components)
    target = float(settings["START_UTILIZATION"])
    print(f"info: placed utilization {placed / core_area:.3f} of a {core_area:.1f} um2 core")
    if args.netlist:
        netlist_area = 0.0
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(\s*$")
        for line in Path(args.netlist).read_text().splitlines():
            match = pattern.match(line)
            if match and match.group(1) in masters:
                netlist_area += masters[match.group(1)]["size"][0] * masters[match.group(1)]["size"][1]
        start = netlist_area / core_area
        limit = float(settings["START_UTILIZATION_MAX"])
        check(start <= limit, f"starting utilization {start:.3f} of the synthesized netlist, at most {limit} "
              f"(the outline was frozen at {target} of the freeze netlist)")
    unplaced = [name for name, entry in components.items() if entry["at"] is None]
    check(not unplaced, f"every component placed{'' if not unplaced else ', not ' + ' '.join(unplaced[:5])}")

    # Macros by name, orientation and edge
    found = {name for name, entry in components.items() if masters[entry["master"]]["class"] == "BLOCK"}
    check(found == set(planned) and len(found) == 9, f"macros are exactly the nine of the plan ({len(found)} found)")
    for name, (master, orient) in planned.items():
        if name not in components:
            continue
        entry = components[name]
        check(entry["master"] == master and entry["orient"] == orient,
              f"{name} is a {entry['master']} in {entry['orient']}, planned {master} in {orient}")
        check(covers(core, box(name)), f"{name} lies in the core")
    macro_boxes = {name: box(name) for name in planned if name in components}
    names = sorted(macro_boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(macro_boxes[first], macro_boxes[second]):
                check(False, f"{first} overlaps {second}")
    if len(macro_boxes) == 9:
        north = [macro_boxes[name] for name in north_row]
        check(all(abs(b[3] - core[3]) <= dbu // 10 for b in north), "north row stands against the north edge")
        check(all(west[2] < east[0] for west, east in zip(north, north[1:])),
              f"north row runs from west to east as {', '.join(north_row)}")
        fifos = [macro_boxes["u_read_fifo.u_ram.u_macro"], macro_boxes["u_write_fifo.u_ram.u_macro"]]
        tile_bottom = min(macro_boxes[f"g_slot[{s}].u_tile_ram.u_macro"][1] for s in range(4))
        check(all(b[1] == tile_bottom for b in fifos), "two-clock RAMs stand level with the tile RAMs, clear of the south edge")
        tiles = [macro_boxes[f"g_slot[{s}].u_tile_ram.u_macro"] for s in range(4)]
        check(all(b[1] > core[1] and b[3] < min(t[1] for t in north) for b in tiles),
              "tile RAMs lie in the middle band, below the north row and clear of the south edge")
        check(tiles[0][2] < tiles[1][0] and tiles[2][2] < tiles[3][0], "tile RAMs of slots 0 and 1, and 2 and 3, face each other")
        if "TILE_ROW_Y" in settings:
            row_y = round(float(settings["TILE_ROW_Y"]) * dbu)
            check(abs(tile_bottom - row_y) <= dbu // 10,
                  f"tile row at y {tile_bottom / dbu:.3f} um, {settings['TILE_ROW_Y']} um planned for the south channel")

    # Keep-outs around the macros
    placement_blocks = [rect for kind, rect in design["blockages"] if kind == "PLACEMENT"]
    for name, rect in macro_boxes.items():
        keep_out = (max(rect[0] - halo, core[0]), max(rect[1] - halo, core[1]),
                    min(rect[2] + halo, core[2]), min(rect[3] + halo, core[3]))
        check(any(covers(block, keep_out) for block in placement_blocks), f"placement blockage over the halo of {name}")
        rows_inside = [row for row in design["rows"] if overlaps(row, keep_out)]
        check(not rows_inside, f"no row within the halo of {name}")
    for name, rect in macro_boxes.items():
        setting = "REGISTER_FILE_PIN_BAND" if components[name]["master"] == "fakeregfile_64x64" else "MACRO_PIN_BAND"
        band = round(float(settings[setting]) * dbu)
        if components[name]["orient"] == "N":
            front = (max(rect[0] - halo - band, core[0]), max(rect[1] - halo, core[1]), rect[0] - halo, min(rect[3] + halo, core[3]))
        else:
            front = (rect[2] + halo, max(rect[1] - halo, core[1]), min(rect[2] + halo + band, core[2]), min(rect[3] + halo, core[3]))
        if front[2] > front[0]:
            check(any(covers(block, front) for block in placement_blocks), f"placement blockage in front of the pin edge of {name}")
    inside = 0
    for name, entry in components.items():
        if name in macro_boxes or entry["at"] is None:
            continue
        w, h = masters[entry["master"]]["size"]
        x = entry["at"][0] + w * dbu / 2
        y = entry["at"][1] + h * dbu / 2
        if any(r[0] < x < r[2] and r[1] < y < r[3] for r in macro_boxes.values()):
            inside += 1
    # Global placement may still overlap a macro edge, which detailed placement clears
    print(f"info: {inside} standard cells centred inside a macro before legalization")

    # Pin sides and layers
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS") or pin["at"] is None:
            continue
        side = next((edge for patterns, edge in SIDES if any(fnmatch.fnmatch(name, p) for p in patterns)), None)
        rect = pin_rect(pin)
        actual = ("west" if rect[0] == die[0] else "east" if rect[2] == die[2]
                  else "south" if rect[1] == die[1] else "north" if rect[3] == die[3] else None)
        if side != actual or pin["layer"] not in SIGNAL_LAYERS:
            misplaced.append(f"{name} ({actual}, {pin['layer']})")
    unplaced_pins = [name for name, pin in design["pins"].items() if pin["at"] is None and pin["net"] not in ("VDD", "VSS")]
    check(not unplaced_pins, f"every signal pin placed ({len(unplaced_pins)} unplaced)")
    check(not misplaced, f"every pin on its edge and on M2 to M7{'' if not misplaced else ', not ' + ', '.join(misplaced[:6])}")

    # Layers up to M7
    above = sorted(layer for layer in tech_layers if re.fullmatch(r"M([89]|\d\d)|V([789]|\d\d)|Pad", layer))
    check(not above, f"technology has no layer above M7{'' if not above else ', has ' + ' '.join(above)}")
    extra = sorted(design["layers_used"] - LAYERS)
    check(not extra, f"layout draws on M1 to M7 only{'' if not extra else ', also ' + ' '.join(extra)}")
    check(settings.get("MAX_ROUTING_LAYER") == "M7" and settings.get("MIN_ROUTING_LAYER") == "M2",
          "signal routing is set to M2 to M7")

    # Reserved M7 bands
    band_width = round(float(settings["BAND_WIDTH"]) * dbu)
    band_pitch = round(float(settings["BAND_PITCH"]) * dbu)
    m7_blocks = [rect for kind, rect in design["blockages"] if kind == "M7"]
    m7_wires = [(net, rect) for net, layer, rect in design["special_wires"] if layer == "M7"]
    bands = []
    left = die[0]
    while left < die[2]:
        bands.append((left, die[1], min(left + band_width, die[2]), die[3]))
        left += band_pitch
    uncovered = [band for band in bands if not any(covers(block, band) for block in m7_blocks)]
    check(not uncovered, f"M7 blockage over each of the {len(bands)} bands"
          f"{'' if not uncovered else ', missing at x ' + ' '.join(str(b[0] / dbu) for b in uncovered)}")
    inside_bands = [(net, rect) for net, rect in m7_wires if any(overlaps(rect, band) for band in bands)]
    check(m7_wires and not inside_bands, f"{len(m7_wires)} M7 straps, none inside a band"
          f"{'' if not inside_bands else ', ' + str(len(inside_bands)) + ' inside'}")
    m7_pins = [name for name, pin in design["pins"].items()
               if pin["layer"] == "M7" and pin["at"] is not None and pin["net"] not in ("VDD", "VSS")]
    pins_in_bands = [name for name in m7_pins if any(overlaps(pin_rect(design["pins"][name]), band) for band in bands)]
    check(not pins_in_bands, f"{len(m7_pins)} signal pins on M7, none inside a band"
          f"{'' if not pins_in_bands else ', not ' + ', '.join(pins_in_bands[:6])}")

    # Rail vias under the M5 straps
    check_rail_vias(design, read_lef_vias(args.lef))

    # Routed wires, on a routed layout
    if args.routed:
        check_wires(args.def_file, bands)

    # Scan chains
    check_chains(design, masters, settings)
    return finish()


def check_rail_vias(design, lef_vias):
    """Every crossing of an M5 supply strap with a followpin rail of its net holds a V2 to V4 stack."""
    dbu = design["dbu"]
    via_layers = dict(lef_vias)
    via_layers.update(design["vias"])
    unknown = sorted({via for net, via, x, y in design["special_vias"] if via not in via_layers})
    if unknown:
        check(False, f"every special via has a definition, not {' '.join(unknown[:5])}")
        return

    # Via positions by net and cut layer, sorted by y
    cuts = defaultdict(list)
    for net, via, x, y in design["special_vias"]:
        for layer in via_layers[via] & STACK_CUTS:
            cuts[(net, layer)].append((y, x))
    for places in cuts.values():
        places.sort()

    def has_cut(net, layer, x0, x1, y0, y1):
        places = cuts.get((net, layer), [])
        index = bisect.bisect_left(places, (y0, x0))
        while index < len(places) and places[index][0] <= y1:
            if x0 <= places[index][1] <= x1:
                return True
            index += 1
        return False

    # Rails of each net grouped by their y band, M1 and M2 together
    bands = defaultdict(list)
    for net, layer, rect in design["followpins"]:
        if net in SUPPLY_NETS and layer in ("M1", "M2") and rect[2] - rect[0] > rect[3] - rect[1]:
            bands[(net, rect[1], rect[3])].append((rect[0], rect[2]))
    straps = [(net, rect) for net, layer, rect in design["special_wires"]
              if net in SUPPLY_NETS and layer == "M5" and rect[3] - rect[1] > rect[2] - rect[0]]

    crossings = 0
    missing = defaultdict(list)
    for net, (x0, y0, x1, y1) in straps:
        for (band_net, rail_y0, rail_y1), spans in bands.items():
            if band_net != net or not (y0 < rail_y1 and rail_y0 < y1):
                continue
            if not any(left < x1 and x0 < right for left, right in spans):
                continue
            crossings += 1
            if not all(has_cut(net, layer, x0, x1, rail_y0, rail_y1) for layer in STACK_CUTS):
                missing[(net, x0, x1)].append((rail_y0 + rail_y1) / 2)
    lost = sum(len(places) for places in missing.values())
    text = f"{crossings} crossings of the {len(straps)} M5 supply straps with a followpin rail of their net"
    if not lost:
        check(straps and crossings, f"{text}, each with a V2 to V4 via stack")
        return
    examples = []
    for (net, x0, x1), places in sorted(missing.items(), key=lambda item: (-len(item[1]), item[0]))[:4]:
        examples.append(f"{net} at x {(x0 + x1) / 2 / dbu:.3f} um, {len(places)} rails from y {min(places) / dbu:.3f} "
                        f"to {max(places) / dbu:.3f} um")
    check(False, f"{lost} of {text} have no V2 to V4 via stack, on {len(missing)} "
          f"strap{'s' if len(missing) > 1 else ''}: {'; '.join(examples)}")


def routed_segments(text):
    """(net, layer, box) of every wire segment, via and patch in the NETS section."""
    for words in statements(sections(text).get("NETS", "")):
        net = unescape(words[0])
        layer = None
        last = None
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layer, last = words[index + 1], None
                index += 2
                continue
            if word == "+":
                layer = None
            elif layer and word == "RECT" and last is not None:
                x0, y0, x1, y1 = (int(value) for value in words[index + 2:index + 6])
                yield net, layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)
                index += 7
                continue
            elif layer and word == "(":
                values = [last[offset] if value == "*" else int(value) for offset, value in enumerate(words[index + 1:index + 3])]
                point = tuple(values)
                start = point if last is None else last
                yield net, layer, (min(start[0], point[0]), min(start[1], point[1]), max(start[0], point[0]), max(start[1], point[1]))
                last = point
                while words[index] != ")":
                    index += 1
            elif layer and last is not None and (via := re.match(r"VIA(\d)(\d)", word)):
                for metal in via.groups():
                    yield net, f"M{metal}", (last[0], last[1], last[0], last[1])
            index += 1


def check_wires(path, bands):
    text = Path(path).read_text()
    in_bands = set()
    on_m1 = set()
    for net, layer, box in routed_segments(text):
        if layer == "M7" and any(overlaps((box[0], box[1], box[2] + 1, box[3] + 1), band) for band in bands):
            in_bands.add(net)
        if layer == "M1" and box[:2] != box[2:]:
            on_m1.add(net)
    check(not in_bands, f"no signal wire on M7 inside a band{'' if not in_bands else ', ' + str(len(in_bands)) + ' nets such as ' + ' '.join(sorted(in_bands)[:3])}")
    print(f"info: {len(on_m1)} nets with a wire along M1")


def check_chains(design, masters, settings):
    components = design["components"]
    pin_of = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_of[member] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    loads = defaultdict(list)
    driver = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            direction = masters.get(components[inst]["master"], {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_of(inst):
        net = pin_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            step = next((pin for prefix, pin in CLOCK_PASS.items() if master.startswith(prefix)), None)
            if step is None:
                return None
            net = pin_of.get((source[0], step))
        return None

    def buffered(net):
        """The net and every net that buffers and inverters drive from it."""
        found = [net]
        for current in found:
            for inst, pin in loads.get(current, []):
                if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", components[inst]["master"]):
                    output = pin_of.get((inst, "Y"))
                    if output and output not in found:
                        found.append(output)
        return found

    def scan_loads(net):
        return [inst for each in buffered(net) for inst, pin in loads.get(each, []) if pin == "SI" and inst in scan_flops]

    chains = int(settings["SCAN_CHAINS"])
    fabric = int(settings["FABRIC_SCAN_CHAINS"])
    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDF")}
    plain = [name for name, entry in components.items()
             if re.match(r"(DFF|DHL|DLL)", entry["master"]) and not entry["master"].startswith("DFFASRHQN")]
    check(not plain, f"every flop but the synchronizer stages is a scan flop ({len(plain)} plain)")
    seen = set()
    lengths = {"core_clk": [], "fabric_clk": []}
    for chain in range(chains):
        expected = "core_clk" if chain < chains - fabric else "fabric_clk"
        net = port_net.get(f"scan_in[{chain}]")
        members = []
        clocks = set()
        while True:
            following = scan_loads(net)
            if len(following) != 1:
                break
            inst = following[0]
            if inst in seen:
                break
            seen.add(inst)
            members.append(inst)
            clocks.add(clock_of(inst))
            net = pin_of.get((inst, "QN"))
        ends = port_net.get(f"scan_out[{chain}]") in buffered(net)
        check(members and ends and clocks == {expected},
              f"chain {chain}: {len(members)} flops from scan_in to scan_out on {', '.join(sorted(str(c) for c in clocks)) or 'no clock'}")
        lengths[expected].append(len(members))
    check(seen == scan_flops, f"every scan flop is in one chain ({len(scan_flops - seen)} left out)")
    for clock, counts in lengths.items():
        if counts:
            check(max(counts) - min(counts) <= 1, f"{clock} chains balanced, {min(counts)} to {max(counts)} flops")


def finish():
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
