#!/usr/bin/env python3
# Layout picture for the README

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as kdb
import numpy as np

# Macro labels of each product: three pipelines, or two with the spectrum RAM
THREE_PIPELINE_LABELS = {
    "g_pipeline[0].u_fft.u_transpose_ram.u_macro": "transpose RAM 0",
    "g_pipeline[1].u_fft.u_transpose_ram.u_macro": "transpose RAM 1",
    "g_pipeline[2].u_fft.u_transpose_ram.u_macro": "transpose RAM 2",
}
TWO_PIPELINE_LABELS = {
    "g_pipeline[0].u_fft.u_transpose_ram.u_macro": "transpose RAM 0",
    "g_spectrum.u_spectrum_ram.u_macro": "spectrum RAM",
    "g_pipeline[1].u_fft.u_transpose_ram.u_macro": "transpose RAM 1",
}
SHARED_LABELS = {
    "g_slot[0].u_tile_ram.u_macro": "tile RAM 0",
    "g_slot[1].u_tile_ram.u_macro": "tile RAM 1",
    "g_slot[2].u_tile_ram.u_macro": "tile RAM 2",
    "g_slot[3].u_tile_ram.u_macro": "tile RAM 3",
    "u_read_fifo.u_ram.u_macro": "read FIFO",
    "u_write_fifo.u_ram.u_macro": "write FIFO",
}
MACRO_LABELS = dict(SHARED_LABELS)

# LEF classes of the cells left out: fill, decap and taps cover every free site of a routed block
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# Colours and opacities
INK = (0.13, 0.13, 0.15)
CELLS = (0.20, 0.24, 0.30)
BAND = (0.98, 0.66, 0.10)
VDD = (0.82, 0.15, 0.12)
VSS = (0.12, 0.30, 0.80)
MACRO = (1.0, 0.97, 0.85)
PATCH = (0.85, 0.05, 0.75)
SPARE = (0.05, 0.68, 0.20)
USED = (0.95, 0.40, 0.0)
GATE = (0.90, 0.0, 0.10)
CELL_ALPHA = 0.75
BAND_ALPHA = 0.3
STRAP_ALPHA = 0.33
MACRO_ALPHA = 0.88

SWAPPED = {"E", "W", "FE", "FW"}

# Cells drawn over the density with --highlight, by instance name
HIGHLIGHTS = {"patch": re.compile(r"^u_peak_refine\.eco_"), "spare": re.compile(r"^spare_"),
              "gate": re.compile(r"^(.*\.u_(macro|write|read)_gate\.u_icg|macro_clock_buffer\d+)$")}
MACRO_GATES = 11
TIE_NET = re.compile(r"^spare_(\d+)_low\d+$")
SPARE_GATE = re.compile(r"^spare_(\d+)_\d+$")


class PictureError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        if re.match(r"\s*-?include\s", line):
            included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if not included:
                raise PictureError(f"{path}: cannot follow {line.strip()}")
            settings.update(read_settings(Path(path).parent / included.group(1)))
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"class": "", "size": None}
            elif macro and words[0] == "CLASS" and not masters[macro]["class"]:
                masters[macro]["class"] = " ".join(words[1:])
            elif macro and words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise PictureError(f"{path}: SIZE of {macro} not understood: {line.strip()}")
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words == ["END", macro]:
                if masters[macro]["size"] is None:
                    raise PictureError(f"{path}: {macro} has no SIZE")
                macro = None
    return masters


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise PictureError(f"no {name} section in the DEF")
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise PictureError(f"{name}: {len(statements)} statements where the header gives {match.group(1)}")
    return statements


def read_components(text, masters, dbu):
    pattern = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)? \+ (?:PLACED|FIXED|COVER) "
                         r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)$")
    statements = section(text, "COMPONENTS")
    cells = []
    macros = {}
    marked = {key: [] for key in HIGHLIGHTS}
    spares = {}
    for statement in statements:
        match = pattern.match(statement)
        if not match:
            raise PictureError(f"COMPONENTS: statement not understood: {statement[:120]}")
        name, master, x, y, orient = match.groups()
        if master not in masters:
            raise PictureError(f"COMPONENTS: {name} is a {master}, which no LEF holds")
        width, height = masters[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        left, bottom = int(x) / dbu, int(y) / dbu
        box = (left, bottom, left + width, bottom + height)
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros[name.replace("\\", "")] = box
        elif not kind.startswith(LEFT_OUT):
            cells.append(box)
            for key, rule in HIGHLIGHTS.items():
                if rule.match(name.replace("\\", "")):
                    marked[key].append(box)
                    if key == "spare":
                        spares[name.replace("\\", "")] = box
    return len(statements), cells, macros, marked, spares


# Find the spare gates that have left their ties: any pin on a net other than a tie net of their own cluster
def used_spares(text):
    used = set()
    for statement in section(text, "NETS"):
        if "spare_" not in statement:
            continue
        head = re.match(r"- (\S+)", statement)
        if not head:
            raise PictureError(f"NETS: statement not understood: {statement[:120]}")
        net = head.group(1).replace("\\", "")
        tie = TIE_NET.match(net)
        for inst in re.findall(r"\( (spare_\S+) \S+ \)", statement):
            gate = SPARE_GATE.match(inst.replace("\\", ""))
            if gate and not (tie and tie.group(1) == gate.group(1)):
                used.add(gate.group(0))
    return used


# Collect the wires of one layer, net by net, as (start, end, width)
def read_special_wires(text, layer, dbu):
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    segment = re.compile(rf"(\w+) (\d+)(?: \+ SHAPE \w+)?(?: \+ STYLE \d+)? ((?:{point} ?)+)(\w+)?$")
    wires = {}
    for statement in section(text, "SPECIALNETS"):
        head = re.match(r"- (\S+)", statement)
        if not head:
            raise PictureError(f"SPECIALNETS: statement not understood: {statement[:120]}")
        net = head.group(1)
        wires.setdefault(net, [])
        for part in re.split(r" (?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) ", statement)[1:]:
            part = re.sub(r" \+ (?:USE|SOURCE|WEIGHT|PATTERN|ORIGINAL) \S+.*$", "", part)
            match = segment.match(part)
            if not match:
                raise PictureError(f"SPECIALNETS: a wire of {net} not understood: {part[:120]}")
            if match.group(1) != layer:
                continue
            width = int(match.group(2)) / dbu
            previous = None
            for x, y in re.findall(point, match.group(3)):
                here = (previous[0] if x == "*" else int(x) / dbu, previous[1] if y == "*" else int(y) / dbu)
                if previous:
                    wires[net].append((previous, here, width))
                previous = here
    return wires


def band_edges(settings, die_width):
    for key in ("BAND_WIDTH", "BAND_PITCH"):
        if key not in settings:
            raise PictureError(f"the settings give no {key}")
    width = float(settings["BAND_WIDTH"])
    pitch = float(settings["BAND_PITCH"])
    edges = []
    left = 0.0
    while left < die_width:
        edges.append((left, min(left + width, die_width)))
        left += pitch
    return edges


def box_blur(values, radius):
    for axis in (0, 1):
        pad = [(radius + 1, radius) if each == axis else (0, 0) for each in (0, 1)]
        summed = np.cumsum(np.pad(values, pad), axis=axis)
        upper = np.take(summed, range(2 * radius + 1, summed.shape[axis]), axis=axis)
        lower = np.take(summed, range(0, summed.shape[axis] - 2 * radius - 1), axis=axis)
        values = (upper - lower) / (2 * radius + 1)
    return values


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.ones((height, width, 3))
        self.font = kdb.TextGenerator.default_generator()

    # Blend a colour in, weighted by coverage, with the part outside the canvas cut off
    def blend(self, top, left, coverage, colour, alpha):
        height, width, _ = self.pixels.shape
        rows, columns = coverage.shape
        y0, x0 = max(top, 0), max(left, 0)
        y1, x1 = min(top + rows, height), min(left + columns, width)
        if y1 <= y0 or x1 <= x0:
            return
        weight = (coverage[y0 - top:y1 - top, x0 - left:x1 - left] * alpha)[..., None]
        area = self.pixels[y0:y1, x0:x1]
        self.pixels[y0:y1, x0:x1] = area * (1 - weight) + np.array(colour) * weight

    def rectangle(self, left, top, right, bottom, colour, alpha=1.0):
        x0, x1 = int(np.floor(left)), int(np.ceil(right))
        y0, y1 = int(np.floor(top)), int(np.ceil(bottom))
        if x1 <= x0 or y1 <= y0:
            return
        columns = np.arange(x0, x1)
        rows = np.arange(y0, y1)
        across = np.clip(np.minimum(columns + 1, right) - np.maximum(columns, left), 0, 1)
        down = np.clip(np.minimum(rows + 1, bottom) - np.maximum(rows, top), 0, 1)
        self.blend(y0, x0, np.outer(down, across), colour, alpha)

    def frame(self, left, top, right, bottom, thickness, colour):
        self.rectangle(left, top, right, top + thickness, colour)
        self.rectangle(left, bottom - thickness, right, bottom, colour)
        self.rectangle(left, top, left + thickness, bottom, colour)
        self.rectangle(right - thickness, top, right, bottom, colour)

    # Size in pixels of a text whose character cell is size pixels high
    def text_length(self, text, size):
        return self.font.text(text, 0.001, 1.0).bbox().width() / 800 * size

    # Draw a text centred on a point, turned to read upwards if upright
    def text(self, text, centre_x, centre_y, size, colour, upright=False):
        region = self.font.text(text, 0.001, 10.0)
        if upright:
            region.transform(kdb.Trans.R90)
        step = int(round(8000 / size))
        box = region.bbox()
        columns = int(np.ceil(box.width() / step)) + 2
        rows = int(np.ceil(box.height() / step)) + 2
        x0 = int(np.floor(centre_x - columns / 2))
        y0 = int(np.floor(centre_y - rows / 2))
        origin = kdb.Point(round(box.center().x - (centre_x - x0) * step),
                           round(box.center().y - (y0 + rows - centre_y) * step))
        coverage = np.array(region.rasterize(origin, kdb.Vector(step, step), columns, rows)) / step ** 2
        self.blend(y0, x0, np.clip(coverage[::-1], 0, 1), colour, 1.0)

    def write_png(self, path, notes):
        image = np.round(self.pixels * 255).astype(np.int16)
        height, width, _ = image.shape
        lines = []
        previous = np.zeros(width * 3, np.int16)
        for row in image.reshape(height, width * 3):
            # Filter each row with none, sub or up, whichever leaves the smallest residue
            sub = row - np.concatenate((np.zeros(3, np.int16), row[:-3]))
            choices = [(0, row), (1, sub % 256), (2, (row - previous) % 256)]
            kind, best = min(choices, key=lambda choice: np.abs(choice[1].astype(np.uint8).view(np.int8)).sum())
            lines.append(bytes([kind]) + best.astype(np.uint8).tobytes())
            previous = row

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        text = b"".join(chunk(b"tEXt", key.encode() + b"\0" + value.encode()) for key, value in notes.items())
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                               + chunk(b"IDAT", zlib.compress(b"".join(lines), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the macros, cells, M7 bands and M7 straps of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--config", default="flow/config.mk", help="layout settings with BAND_WIDTH and BAND_PITCH")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--highlight", action="store_true", help="draw the refinement patch and the spare gates")
    parser.add_argument("--highlight-used", action="store_true",
                        help="as --highlight, with the spare gates in use drawn apart from the free ones")
    parser.add_argument("--spares", action="store_true", help="draw the spare gates of a layout that has no patch")
    parser.add_argument("--gates", action="store_true", help="ring the macro clock gates and their buffers")
    args = parser.parse_args()
    spares_only = args.spares and not (args.highlight or args.highlight_used)
    args.highlight = args.highlight or args.highlight_used or args.spares

    # Read the LEFs, the settings and the DEF
    if not args.lef:
        raise PictureError("no LEF given")
    for path in [args.def_file, args.config] + args.lef:
        if not Path(path).is_file():
            raise PictureError(f"missing input {path}")
    masters = read_lefs(args.lef)
    print(f"picture: {len(masters)} masters in {len(args.lef)} LEFs", flush=True)
    text = Path(args.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise PictureError("the DEF gives no UNITS or no rectangular DIEAREA")
    dbu = int(units.group(1))
    die_left, die_bottom, die_right, die_top = (int(value) / dbu for value in die.groups())
    components, cells, macros, marked, spares = read_components(text, masters, dbu)
    straps = read_special_wires(text, "M7", dbu)
    used = used_spares(text) if args.highlight_used else set()
    del text
    bands = band_edges(read_settings(args.config), die_right)
    print(f"picture: die {die_right - die_left:.3f} x {die_top - die_bottom:.3f} um, {components} components",
          flush=True)

    # Match the macros to the labels of their product and find both rails
    north = TWO_PIPELINE_LABELS if "g_spectrum.u_spectrum_ram.u_macro" in macros else THREE_PIPELINE_LABELS
    MACRO_LABELS.update(north)
    unknown = sorted(set(macros) - set(MACRO_LABELS))
    missing = sorted(set(MACRO_LABELS) - set(macros))
    if unknown or missing:
        raise PictureError(f"macros without a label: {unknown or 'none'}, labels without a macro: {missing or 'none'}")
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            raise PictureError(f"no M7 wire of {net} in SPECIALNETS")
    if spares_only:
        if marked["patch"] or not marked["spare"]:
            raise PictureError(f"--spares wants spare cells and no patch: {len(marked['patch'])} patch cells, "
                               f"{len(marked['spare'])} spare cells")
    elif args.highlight and not all(marked.values()):
        raise PictureError(f"nothing to highlight: {len(marked['patch'])} patch cells, {len(marked['spare'])} spare cells")
    if args.gates:
        gates = [box for box in marked["gate"]]
        if len(gates) != 2 * MACRO_GATES:
            raise PictureError(f"--gates wants {MACRO_GATES} macro clock gates and their buffers, found {len(gates)} cells")
    if args.highlight_used:
        if not used:
            raise PictureError("no spare gate in use to highlight")
        marked["spare"] = [box for name, box in spares.items() if name not in used]
        marked["used"] = [spares[name] for name in sorted(used)]

    # Place the die and a legend strip under it
    zoom = args.width / 800
    margin = round(10 * zoom)
    scale = (args.width - 2 * margin) / (die_right - die_left)
    legend = margin + (die_top - die_bottom) * scale + 18 * zoom
    second_line = 22 * zoom if args.highlight or args.gates else 0
    canvas = Canvas(args.width, int(np.ceil(legend + 18 * zoom + second_line)))
    height, width, _ = canvas.pixels.shape

    def x_of(x):
        return margin + (x - die_left) * scale

    def y_of(y):
        return margin + (die_top - y) * scale

    # Shade the reserved M7 bands
    for left, right in bands:
        canvas.rectangle(x_of(left), y_of(die_top), x_of(right), y_of(die_bottom), BAND, BAND_ALPHA)
    print(f"picture: {len(bands)} reserved M7 bands", flush=True)

    # Shade the cell density, averaged over about 2 um, in 16 steps
    boxes = np.array(cells)
    area = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
    summed, _, _ = np.histogram2d(y_of((boxes[:, 1] + boxes[:, 3]) / 2), x_of((boxes[:, 0] + boxes[:, 2]) / 2),
                                  bins=(height, width), range=((0, height), (0, width)), weights=area)
    radius = max(1, round(4 * zoom))
    density = box_blur(box_blur(summed, radius), radius) * scale ** 2
    shade = np.zeros_like(density)
    top, bottom = round(y_of(die_top)), round(y_of(die_bottom))
    left, right = round(x_of(die_left)), round(x_of(die_right))
    shade[top:bottom, left:right] = np.round(np.clip(density[top:bottom, left:right], 0, 1) * 16) / 16
    canvas.blend(0, 0, shade, CELLS, CELL_ALPHA)
    print(f"picture: {len(cells)} standard cells shaded, densest spot {density.max():.2f}", flush=True)

    # Draw the M7 wires of both rails
    for net, colour in (("VDD", VDD), ("VSS", VSS)):
        for (x0, y0), (x1, y1), wire_width in straps[net]:
            half_x = wire_width / 2 if x0 == x1 else 0
            half_y = wire_width / 2 if y0 == y1 else 0
            canvas.rectangle(x_of(min(x0, x1) - half_x), y_of(max(y0, y1) + half_y), x_of(max(x0, x1) + half_x),
                             y_of(min(y0, y1) - half_y), colour, STRAP_ALPHA)
        print(f"picture: {len(straps[net])} M7 wires of {net}", flush=True)

    # Mark the patch and the spares, each cell at least 3 px across so that it shows at 800 px
    if args.highlight:
        least = 3 * zoom
        for key, colour in (("patch", PATCH), ("spare", SPARE), ("used", USED)):
            for x0, y0, x1, y1 in marked.get(key, []):
                half_x = max(x1 - x0, least / scale) / 2
                half_y = max(y1 - y0, least / scale) / 2
                centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
                canvas.rectangle(x_of(centre_x - half_x), y_of(centre_y + half_y), x_of(centre_x + half_x),
                                 y_of(centre_y - half_y), colour)
        print(f"picture: {len(marked['patch'])} patch cells and {len(marked['spare'])} spare cells highlighted", flush=True)
        if args.highlight_used:
            # Ring the gates in use of each cluster, because a handful of 3 px marks is lost at 800 px
            rings = {}
            for name in used:
                x0, y0, x1, y1 = spares[name]
                cluster = SPARE_GATE.match(name).group(1)
                old = rings.get(cluster, (x0, y0, x1, y1))
                rings[cluster] = (min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1))
            pad = 6 * zoom
            for x0, y0, x1, y1 in rings.values():
                canvas.frame(x_of(x0) - pad, y_of(y1) - pad, x_of(x1) + pad, y_of(y0) + pad, 1.5 * zoom, USED)
            print(f"picture: {len(marked['used'])} spare gates in use highlighted apart, in {len(rings)} "
                  f"cluster{'' if len(rings) == 1 else 's'}", flush=True)

    # Ring each macro clock gate with its buffer, because a pair of cells is lost at 800 px
    if args.gates:
        pad = 4 * zoom
        for x0, y0, x1, y1 in marked["gate"]:
            canvas.rectangle(x_of(x0), y_of(y1), x_of(x1), y_of(y0), GATE)
            canvas.frame(x_of(x0) - pad, y_of(y1) - pad, x_of(x1) + pad, y_of(y0) + pad, 1.5 * zoom, GATE)
        print(f"picture: {len(marked['gate'])} macro clock gates and buffers ringed", flush=True)

    # Outline and name the macros, the labels reading upwards
    for name, (x0, y0, x1, y1) in macros.items():
        canvas.rectangle(x_of(x0), y_of(y1), x_of(x1), y_of(y0), MACRO, MACRO_ALPHA)
        canvas.frame(x_of(x0), y_of(y1), x_of(x1), y_of(y0), 2 * zoom, INK)
        label = MACRO_LABELS[name]
        size = min(14 * zoom, (y1 - y0) * scale * 0.85 / canvas.text_length(label, 1), (x1 - x0) * scale * 0.5)
        canvas.text(label, x_of((x0 + x1) / 2), y_of((y0 + y1) / 2), size, INK, upright=True)
    print(f"picture: {len(macros)} macros outlined and named", flush=True)

    # Outline the die
    canvas.frame(x_of(die_left) - 1, y_of(die_top) - 1, x_of(die_right) + 1, y_of(die_bottom) + 1, 1.5, INK)

    # Write the legend
    size = 11 * zoom
    swatch = 14 * zoom
    x = margin
    longest = 0
    entries = [("cells", "cell density"), ("band", "reserved M7 band"), ("VDD", "M7 VDD strap"),
               ("VSS", "M7 VSS strap"), ("macro", "macro")]
    if args.highlight_used:
        entries += [("patch", "refinement patch"), ("spare", "free spare gates and ties"),
                    ("used", "spare gates in use")]
    elif spares_only:
        entries += [("spare", "spare gates")]
    if args.gates:
        entries += [("gate", "macro clock gate and buffer")]
    elif args.highlight:
        entries += [("patch", "refinement patch"), ("spare", "spare gates")]
    for key, words in entries:
        if key == "patch" or key == "gate" and not any(entry[0] == "patch" for entry in entries):
            longest, x = x, margin
            legend += second_line
        if key == "cells":
            steps = round(20 * zoom)
            for step in range(steps):
                canvas.rectangle(x + step, legend - swatch / 2, x + step + 1, legend + swatch / 2, CELLS,
                                 CELL_ALPHA * step / (steps - 1))
            x += steps
        elif key == "band":
            canvas.rectangle(x, legend - swatch / 2, x + swatch, legend + swatch / 2, BAND, BAND_ALPHA)
            x += swatch
        elif key == "macro":
            canvas.rectangle(x, legend - swatch / 2, x + swatch, legend + swatch / 2, MACRO)
            canvas.frame(x, legend - swatch / 2, x + swatch, legend + swatch / 2, 2 * zoom, INK)
            x += swatch
        elif key in ("patch", "spare"):
            canvas.rectangle(x, legend - swatch / 2, x + swatch, legend + swatch / 2, PATCH if key == "patch" else SPARE)
            x += swatch
        elif key == "gate":
            canvas.frame(x, legend - swatch / 2, x + swatch, legend + swatch / 2, 1.5 * zoom, GATE)
            canvas.rectangle(x + swatch / 4, legend - swatch / 4, x + 3 * swatch / 4, legend + swatch / 4, GATE)
            x += swatch
        elif key == "used":
            canvas.frame(x, legend - swatch / 2, x + swatch, legend + swatch / 2, 1.5 * zoom, USED)
            canvas.rectangle(x + swatch / 4, legend - swatch / 4, x + 3 * swatch / 4, legend + swatch / 4, USED)
            x += swatch
        else:
            for line in range(3):
                left = x + (1 + 4.4 * line) * zoom
                canvas.rectangle(left, legend - swatch / 2, left + 2.1 * zoom, legend + swatch / 2,
                                 VDD if key == "VDD" else VSS, STRAP_ALPHA)
            x += swatch
        length = canvas.text_length(words, size)
        canvas.text(words, x + 6 * zoom + length / 2, legend, size, INK)
        x += (6 + 20) * zoom + length
    longest = max(longest, x)
    if longest - 20 * zoom > width:
        raise PictureError(f"the legend needs {longest:.0f} px of {width}")

    canvas.write_png(args.png, {"Software": "scripts/layout_picture.py", "Source": Path(args.def_file).name})
    print(f"picture: {args.png}, {width} x {height} px, {Path(args.png).stat().st_size} bytes", flush=True)


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        sys.exit(f"picture: {error}")
