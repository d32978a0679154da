#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of one block: routing in the top cell by XOR, cells by instance."""
import argparse
import sys
import time

import klayout.db as kdb


def library_cells(layout, top):
    """Cells placed as cells of the library (standard cells, memories), as against via cells of the router."""
    names = set()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not cell.name.upper().startswith("VIA") and "_VIA" not in cell.name.upper():
            names.add(cell.name)
    return names


def placements(layout, top, names):
    """Every library cell instance as (cell, transformation), sorted."""
    items = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name in names:
            items.append((cell.name, str(instance.trans) if not instance.is_regular_array() else str(instance.cell_inst)))
    return sorted(items)


def routing(layout, top, layer_index, skipped):
    """Shapes of one layer in the top cell and its via cells, flat."""
    iterator = top.begin_shapes_rec(layer_index)
    iterator.unselect_cells(skipped)
    return kdb.Region(iterator)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--names", help="layer names as a KLayout layer map, 'NAME : L/D' entries, from a .lyt")
    args = parser.parse_args()

    # Layer names from the technology's map
    names = {}
    if args.names:
        import re
        text = open(args.names).read()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names[(int(layer), int(datatype))] = name

    started = time.time()
    layouts = []
    for path in (args.old, args.new):
        layout = kdb.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"mask_layers: {path} has {len(tops)} top cells")
        layouts.append((layout, tops[0]))
        print(f"mask_layers: read {path}, top {tops[0].name}, {layout.cells()} cells", flush=True)

    # Compare the library cells and where they stand
    (old, old_top), (new, new_top) = layouts
    old_names = library_cells(old, old_top)
    new_names = library_cells(new, new_top)
    old_places = placements(old, old_top, old_names)
    new_places = placements(new, new_top, new_names)
    same_cells = old_places == new_places
    print(f"mask_layers: {len(old_places)} and {len(new_places)} library cell instances, "
          f"{'the same' if same_cells else 'DIFFERENT'}", flush=True)

    # XOR every layer of the routing
    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed = []
    for key in sorted(keys):
        regions = []
        for (layout, top), cell_names in ((layouts[0], old_names), (layouts[1], new_names)):
            index = layout.find_layer(kdb.LayerInfo(*key))
            if index is None:
                regions.append(kdb.Region())
                continue
            skipped = [layout.cell_by_name(name) for name in cell_names]
            regions.append(routing(layout, top, index, skipped))
        difference = regions[0] ^ regions[1]
        label = names.get(key, "")
        area = difference.area() / 1e6
        status = "changed" if not difference.is_empty() else "same"
        print(f"{key[0]}/{key[1]} {label:10s} {regions[0].count():9d} {regions[1].count():9d} shapes, "
              f"{status}, {area:.4f} um2 of difference", flush=True)
        if status == "changed":
            changed.append(label or f"{key[0]}/{key[1]}")
    print(f"mask_layers: {len(changed)} layers changed: {', '.join(changed) or 'none'}; "
          f"library cells {'unchanged' if same_cells else 'CHANGED'}; {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
