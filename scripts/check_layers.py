#!/usr/bin/env python3
# GDS layer check

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

FORBIDDEN = ("M8", "M9", "V7", "V8", "V9")

failures = []


def check(ok, text):
    print(f"{'pass' if ok else 'FAIL'}: {text}", flush=True)
    if not ok:
        failures.append(text)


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


def read_layer_map(path):
    """Layer names of the technology file's stream map, as name -> (layer, datatype)."""
    text = Path(path).read_text()
    names = {}
    for entry in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[entry[0]] = (int(entry[1]), int(entry[2]))
    return names


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"check_layers: no cell {name} in the GDS")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"check_layers: {len(tops)} top cells ({' '.join(c.name for c in tops[:5])}), name one with --top")
    return tops[0]


def layers_numbered(layout, number):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]


def damage(source, target, names, settings, top_name):
    """Write a copy with an M8 box, a V7 cut and an M7 box in the second band."""
    layout = db.Layout()
    layout.read(source)
    top = top_cell(layout, top_name)
    die = top.dbbox()
    pitch = float(settings["BAND_PITCH"])
    width = float(settings["BAND_WIDTH"])
    middle = die.center().y
    m8 = layout.layer(*names["M8"])
    v7 = layout.layer(*names["V7"])
    m7 = layout.layer(*names["M7"])
    top.shapes(m8).insert(db.DBox(die.left + 10.0, middle, die.left + 12.0, middle + 0.2))
    top.shapes(v7).insert(db.DBox(die.left + 20.0, middle, die.left + 20.1, middle + 0.1))
    top.shapes(m7).insert(db.DBox(die.left + pitch + width / 2, middle, die.left + pitch + width / 2 + 0.2, middle + 3.0))
    layout.write(target)
    print(f"check_layers: wrote {target} with a box on M8, a cut on V7 and an M7 box in band 1")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Hold a GDS to the metal stack and the reserved M7 bands.")
    parser.add_argument("gds")
    parser.add_argument("--config", default="flow/config.mk", help="layout settings with BAND_WIDTH and BAND_PITCH")
    parser.add_argument("--layer-map", default=f"{flow_home}/platforms/asap7/KLayout/asap7.lyt",
                        help="technology file whose stream map names every layer of the full kit")
    parser.add_argument("--top", help="top cell (default: DESIGN_NAME of the settings)")
    parser.add_argument("--damage", metavar="COPY", help="write a damaged copy of the GDS and stop")
    args = parser.parse_args()

    settings = read_settings(args.config)
    top_name = args.top or settings.get("DESIGN_NAME")
    names = read_layer_map(args.layer_map)
    missing = [name for name in FORBIDDEN + ("M7", "DIEAREA") if name not in names]
    if missing:
        sys.exit(f"check_layers: the layer map {args.layer_map} lacks {' '.join(missing)}")
    if args.damage:
        damage(args.gds, args.damage, names, settings, top_name)
        return 0

    print(f"check_layers: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = top_cell(layout, top_name)
    print(f"check_layers: top cell {top.name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")

    # Take the die from its outline shape
    die_layer = layout.find_layer(*names["DIEAREA"])
    die = db.Box()
    if die_layer is not None:
        die = db.Region(top.begin_shapes_rec(die_layer)).bbox()
    check(not die.empty(), f"die outline on DIEAREA {names['DIEAREA'][0]}/{names['DIEAREA'][1]}")
    if die.empty():
        return finish()
    dbu = layout.dbu
    print(f"info: die {die.left * dbu:.3f} {die.bottom * dbu:.3f} {die.right * dbu:.3f} {die.top * dbu:.3f} um")

    # Count shapes and labels on the removed layers, every datatype
    for name in FORBIDDEN:
        number = names[name][0]
        count = 0
        where = []
        for index in layers_numbered(layout, number):
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                if len(where) < 3:
                    box = shapes.shape().bbox().transformed(shapes.trans())
                    where.append(f"{shapes.cell().name} at {box.left * dbu:.3f} {box.bottom * dbu:.3f}")
                shapes.next()
        check(count == 0, f"{name} (layer {number}): {count} shapes{'' if not where else ', ' + '; '.join(where)}")

    # Lay out the reserved bands across the die from its west edge
    band_width = round(float(settings["BAND_WIDTH"]) / dbu)
    band_pitch = round(float(settings["BAND_PITCH"]) / dbu)
    bands = []
    left = die.left
    while left < die.right:
        bands.append(db.Box(left, die.bottom, min(left + band_width, die.right), die.top))
        left += band_pitch
    print(f"info: {len(bands)} bands of {band_width * dbu:.3f} um on a {band_pitch * dbu:.3f} um pitch")

    # Hold every M7 shape clear of the bands, labels aside
    m7 = db.Region()
    for index in layers_numbered(layout, names["M7"][0]):
        m7.insert(top.begin_shapes_rec(index))
    m7.merge()
    print(f"info: M7 covers {m7.area() * dbu * dbu:.1f} um2 in {m7.count()} merged shapes")
    inside = 0
    for number, band in enumerate(bands):
        overlap = m7 & db.Region(band)
        if overlap.is_empty():
            continue
        inside += 1
        box = overlap.bbox()
        print(f"  band {number} ({band.left * dbu:.3f} to {band.right * dbu:.3f} um): {overlap.count()} shapes, "
              f"{overlap.area() * dbu * dbu:.3f} um2, first at {box.left * dbu:.3f} {box.bottom * dbu:.3f}")
    check(inside == 0, f"no M7 shape inside the {len(bands)} reserved bands ({inside} bands hit)")
    free = db.Region(die)
    for band in bands:
        free -= db.Region(band)
    print(f"info: M7 fills {100.0 * (m7 & free).area() / max(free.area(), 1):.1f}% of the die outside the bands")
    return finish()


def finish():
    if failures:
        print(f"check_layers: FAIL, {len(failures)} failed")
        return 1
    print("check_layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
