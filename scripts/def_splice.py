#!/usr/bin/env python3
# Rerouted nets into the patched DEF

import argparse
import sys
import time
from collections import Counter
from pathlib import Path

from def_hold import ORIENTS, STATUSES, Def, DefError, read_lef

WIRING = set(STATUSES) | {"NOSHIELD"}


class Checks:
    def __init__(self):
        self.failures = []

    def __call__(self, ok, text):
        print(f"def_splice: {'pass' if ok else 'FAIL'}: {text}", flush=True)
        if not ok:
            self.failures.append(text)


def special_shapes(design):
    """Boxes and vias of each special net as the router reads them, where a wire end extends only by a given value."""
    nets = {}
    for first, last, tokens in design.statements("SPECIALNETS"):
        where = f"{design.path}:{first + 1}"
        shapes = Counter()
        layer = width = previous = None
        index = 2
        while tokens[index] == "(":
            index = tokens.index(")", index) + 1
        while tokens[index] != ";":
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                index += 2
                if keyword in STATUSES:
                    if tokens[index] not in ("+", ";"):
                        layer, width, previous = tokens[index], int(tokens[index + 1]), None
                        index += 2
                elif keyword == "RECT":
                    layer = tokens[index]
                    index += 1
                    if tokens[index] == "+" and tokens[index + 1] == "MASK":
                        index += 3
                    x0, y0, x1, y1 = (int(tokens[index + offset]) for offset in (1, 2, 5, 6))
                    shapes[(layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))] += 1
                    index += 8
                elif keyword in ("SHAPE", "MASK"):
                    index += 1
                elif keyword in ("POLYGON", "VIA", "STYLE", "SHIELD"):
                    raise DefError(f"{where}: special wiring with {keyword} is not handled")
                else:
                    while tokens[index] not in ("+", ";"):
                        index += 1
            elif token == "NEW":
                layer, width, previous = tokens[index + 1], int(tokens[index + 2]), None
                index += 3
            elif token == "(":
                end = tokens.index(")", index)
                words = tokens[index + 1:end]
                x = previous[0] if words[0] == "*" else int(words[0])
                y = previous[1] if words[1] == "*" else int(words[1])
                point = (x, y, int(words[2]) if len(words) == 3 else 0)
                if previous is not None:
                    shapes[segment_box(layer, width, previous, point, where)] += 1
                previous = point
                index = end + 1
            elif token == "MASK":
                index += 2
            else:
                if tokens[index + 1] == "DO" or tokens[index + 1] in ORIENTS:
                    raise DefError(f"{where}: turned vias and via arrays are not handled")
                shapes[("via", token, previous[0], previous[1])] += 1
                bottom, top = design.via_layers(token)
                layer = top if layer == bottom else bottom
                index += 1
        nets[tokens[1]] = shapes
    return nets


def segment_box(layer, width, start, end, where):
    if width % 2:
        raise DefError(f"{where}: odd special wire width {width}")
    half = width // 2
    if start[1] == end[1] and start[0] != end[0]:
        low, high = sorted((start, end))
        return (layer, low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
    if start[0] == end[0] and start[1] != end[1]:
        low, high = sorted((start, end), key=lambda point: point[1])
        return (layer, start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
    raise DefError(f"{where}: special wire neither horizontal nor vertical")


def shape_layers(design, shape):
    if shape[1] == "via":
        design.via_layers(shape[3])
        return [shape[2]] + design.vias[shape[3]]
    return [shape[2]]


def high_layers(design, net, too_high):
    return sorted({layer for shape in net.shapes() for layer in shape_layers(design, shape)} & too_high)


def wiring_lines(design, net):
    """Lines of the net's statement from its first wiring keyword to its end."""
    lines = design.lines[net.first:net.last + 1]
    for offset, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[0] == "+" and words[1] in WIRING:
            tail = " ".join(lines[offset:]).split()
            for index, word in enumerate(tail[:-1]):
                if word == "+" and tail[index + 1] not in WIRING:
                    raise DefError(f"{design.path}:{net.first + 1}: net {net.name} has '+ {tail[index + 1]}' after its wiring")
            return lines[offset:]
    return []


def outside_nets(design):
    start, end = design.sections["NETS"]
    return [line for line in design.lines[:start + 1] + design.lines[end:] if not line.startswith("#")]


def compare(result, patched, names, too_high, top_layer, check):
    """The result must equal the patched DEF but for the listed nets' wiring, which stays below the top layer."""
    check(outside_nets(result) == outside_nets(patched), "every line outside the nets is as in the patched DEF")
    kept = {net.name: net.text() for net in patched.nets() if net.name not in names}
    others = {net.name: net.text() for net in result.nets() if net.name not in names}
    changed = sorted(name for name in set(kept) | set(others) if kept.get(name) != others.get(name))
    check(not changed, f"{len(kept)} other nets have the same text as in the patched DEF"
          + (f" ({len(changed)} differ, such as {' '.join(changed[:5])})" if changed else ""))
    listed = [net for net in result.nets() if net.name in names]
    bare = sorted(net.name for net in listed if not net.wiring and len(net.connections) > 1)
    high = sorted(net.name for net in listed if high_layers(result, net, too_high))
    check(len(listed) == len(names) and not bare and not high,
          f"{len(listed)} listed nets are in the result, each joined by wiring and none above {top_layer}"
          + (f" (without wiring: {' '.join(bare[:5])}; above: {' '.join(high[:5])})" if bare or high else ""))


def splice(args, tech, too_high, check):
    names = set(Path(args.nets).read_text().split())
    patched = Def(args.patched, tech)
    scratch = Def(args.scratch, tech)
    held = Def(args.held, tech)

    # Check that the held nets left the scratch route as they went in
    before = special_shapes(held)
    after = special_shapes(scratch)
    moved = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    check(not moved, f"{len(before)} held nets have the same shapes after the scratch route"
          + (f" ({len(moved)} differ, such as {' '.join(moved[:5])})" if moved else ""))

    # Take each listed net's wiring from the scratch route
    routed = {net.name: net for net in scratch.nets() if net.name in names}
    targets = {net.name: net for net in patched.nets() if net.name in names}
    for name in sorted(names - set(targets)):
        check(False, f"listed net {name} is in the patched DEF")
    replacements = {}
    shape_count = 0
    for name in sorted(targets):
        target = targets[name]
        source = routed.get(name)
        if source is None:
            check(False, f"listed net {name} is in the scratch DEF")
            continue
        if target.wiring:
            check(False, f"listed net {name} has no wiring in the patched DEF")
            continue
        if Counter(map(tuple, source.connections)) != Counter(map(tuple, target.connections)):
            check(False, f"listed net {name} has the same connections in both DEFs")
            continue
        lines = wiring_lines(scratch, source)
        if not lines:
            if len(target.connections) > 1:
                check(False, f"listed net {name} with {len(target.connections)} connections has wiring")
            else:
                print(f"def_splice: {name} has one connection or none and stays without wiring", flush=True)
            continue
        shapes = source.shapes()
        shape_count += len(shapes)
        high = high_layers(scratch, source, too_high)
        if high:
            check(False, f"listed net {name} has no shape above {args.top_layer} (it has some on {' '.join(high)})")
            continue
        for shape in shapes:
            if shape[1] == "via":
                patched.via_layers(shape[3])
        head = patched.lines[target.first:target.last + 1]
        last = head[-1].rstrip()
        if not last.endswith(";"):
            raise DefError(f"{args.patched}:{target.last + 1}: net {name} does not end its last line")
        head[-1] = last[:-1].rstrip() + "\n"
        replacements[target.first] = (target.last, head + lines)
    print(f"def_splice: {len(replacements)} nets with {shape_count} shapes taken from {args.scratch}", flush=True)
    if check.failures:
        sys.exit(f"def_splice: {len(check.failures)} checks failed, nothing written")

    # Write the patched DEF with the routed nets' statements replaced
    output = []
    number = 0
    while number < len(patched.lines):
        if number in replacements:
            last, text = replacements[number]
            output.extend(text)
            number = last + 1
        else:
            output.append(patched.lines[number])
            number += 1
    Path(args.output).write_text("".join(output))

    # Read the result back and compare it with the patched DEF
    compare(Def(args.output, tech), patched, names, too_high, args.top_layer, check)
    if check.failures:
        Path(args.output).unlink()
        sys.exit(f"def_splice: {len(check.failures)} checks failed, {args.output} removed")


def main():
    parser = argparse.ArgumentParser(
        description="Copy the listed nets' wiring from the scratch route into the patched DEF, and check that "
        "nothing else changed and that no new shape lies above the top layer. With --verify, only compare a "
        "finished DEF with the patched one.")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then any with vias or rules")
    parser.add_argument("--nets", required=True, help="file with one routed net on each line")
    parser.add_argument("--held", help="DEF that the scratch route read")
    parser.add_argument("--scratch", help="DEF that the scratch route wrote")
    parser.add_argument("--verify", metavar="DEF", help="compare this finished DEF with the patched one and write nothing")
    parser.add_argument("--top-layer", default="M4", help="highest layer that a routed net may use")
    parser.add_argument("patched")
    parser.add_argument("output", nargs="?")
    args = parser.parse_args()
    if not args.verify and not (args.held and args.scratch and args.output):
        parser.error("a splice needs --held, --scratch and the output DEF")
    started = time.time()
    check = Checks()

    try:
        tech = read_lef(args.lef)
        order = tech["order"]
        if args.top_layer not in order:
            sys.exit(f"def_splice: no layer {args.top_layer} in the LEF")
        too_high = set(order[order.index(args.top_layer) + 1:])
        if args.verify:
            names = set(Path(args.nets).read_text().split())
            compare(Def(args.verify, tech), Def(args.patched, tech), names, too_high, args.top_layer, check)
            if check.failures:
                sys.exit(f"def_splice: {len(check.failures)} checks failed")
            print(f"def_splice: {args.verify} differs from {args.patched} only in the listed nets, "
                  f"checked in {time.time() - started:.1f} s", flush=True)
            return
        splice(args, tech, too_high, check)
    except DefError as error:
        sys.exit(f"def_splice: {error}")
    print(f"def_splice: wrote {args.output} in {time.time() - started:.1f} s", flush=True)


if __name__ == "__main__":
    main()
