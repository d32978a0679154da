#!/usr/bin/env python3
# Held wiring for a scratch route

import argparse
import re
import sys
import time
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = ("ROUTED", "FIXED", "COVER")
BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"}
UNNAMED_BLOCKS = {"PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT", "NOISETABLE", "CORRECTIONTABLE"}

# Net keywords that a special net takes too, with their value counts
SPECIAL_KEYWORDS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1}


class DefError(Exception):
    pass


def lef_tokens(text):
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|[^\s"#]+', text) if not token.startswith("#")]


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise DefError(f"no END {name}")


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)


def read_lef(paths):
    """Routing layers in stack order with their default width (um), and the layers of each via."""
    tech = {"order": [], "routing": {}, "vias": {}, "rules": {}}
    for path in paths:
        tokens = lef_tokens(Path(path).read_text())
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in BLOCKS:
                name = tokens[index + 1]
                end = block_end(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if token == "LAYER":
                    read_lef_layer(tech, name, body, path)
                elif token == "VIA":
                    tech["vias"][name] = [words[words.index("LAYER") + 1] for words in statements(body) if "LAYER" in words]
                elif token == "NONDEFAULTRULE":
                    tech["rules"][name] = read_lef_rule(body, path)
                index = end + 2
            elif token in UNNAMED_BLOCKS:
                index = block_end(tokens, index + 1, token) + 2
            elif token == "END":
                index += 2
            else:
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1
    return tech


def read_lef_layer(tech, name, body, path):
    tech["order"].append(name)
    words = list(statements(body))
    kind = next((w[1] for w in words if w and w[0] == "TYPE"), None)
    if kind != "ROUTING":
        return
    for w in words:
        if w and w[0] == "WIREEXTENSION":
            raise DefError(f"{path}: layer {name} sets WIREEXTENSION, which this script does not model")
    widths = [float(w[1]) for w in words if len(w) == 2 and w[0] == "WIDTH"]
    if not widths:
        raise DefError(f"{path}: routing layer {name} has no WIDTH")
    tech["routing"][name] = {"width": widths[0]}


def read_lef_rule(body, path):
    rule = {}
    index = 0
    while index < len(body):
        if body[index] == "LAYER":
            name = body[index + 1]
            end = block_end(body, index + 2, name)
            for words in statements(body[index + 2:end]):
                if words and words[0] == "WIDTH":
                    rule[name] = {"width": float(words[1])}
                if words and words[0] == "WIREEXTENSION":
                    raise DefError(f"{path}: rule layer {name} sets WIREEXTENSION, which this script does not model")
            index = end + 2
        else:
            index += 1
    return rule


class Def:
    """A DEF as lines, with the sections that the ECO steps read."""

    def __init__(self, path, tech):
        self.path = path
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.sections = {}
        self.dbu = None
        opened = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS") and words[-1] == ";" and len(words) == 3:
                opened[words[0]] = number
            elif words[0] == "END" and len(words) == 2 and words[1] in opened:
                self.sections[words[1]] = (opened.pop(words[1]), number)
        if self.dbu is None:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
        if "NETS" not in self.sections:
            raise DefError(f"{path}: no NETS section")
        self.tech = tech
        self.vias = dict(tech["vias"])
        self.vias.update(self.read_vias())
        self.rules = {name: {layer: {"width": self.units(value["width"])} for layer, value in rule.items()}
                      for name, rule in tech["rules"].items()}
        self.rules.update(self.read_rules())
        self.widths = {layer: self.units(value["width"]) for layer, value in tech["routing"].items()}

    def units(self, microns):
        value = microns * self.dbu
        if abs(value - round(value)) > 1e-6:
            raise DefError(f"{microns} um is not a whole number of database units")
        return int(round(value))

    def statements(self, section):
        """Statements of a section as (first line, last line, tokens)."""
        if section not in self.sections:
            return
        start, end = self.sections[section]
        first = None
        tokens = []
        for number in range(start + 1, end):
            line = self.lines[number]
            if '"' in line:
                raise DefError(f"{self.path}:{number + 1}: quoted text in {section} is not handled")
            words = line.split()
            if not words:
                continue
            if first is None:
                first = number
            tokens.extend(words)
            if words[-1] == ";":
                yield first, number, tokens
                first = None
                tokens = []
        if first is not None:
            raise DefError(f"{self.path}:{first + 1}: statement without its ';'")

    def read_vias(self):
        vias = {}
        for first, last, tokens in self.statements("VIAS"):
            name = tokens[1]
            layers = []
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    layers.extend(tokens[index + 1:index + 4])
                elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                    layers.append(tokens[index + 1])
            vias[name] = list(dict.fromkeys(layers))
        return vias

    def read_rules(self):
        rules = {}
        for first, last, tokens in self.statements("NONDEFAULTRULES"):
            rule = {}
            for index, token in enumerate(tokens):
                if token == "LAYER" and tokens[index - 1] == "+":
                    layer = tokens[index + 1]
                    words = tokens[index + 2:]
                    words = words[:words.index("+")] if "+" in words else words[:-1]
                    values = dict(zip(words[::2], words[1::2]))
                    if "WIREEXT" in values:
                        raise DefError(f"{self.path}:{first + 1}: rule layer {layer} sets WIREEXT, which this script does not model")
                    rule[layer] = {"width": int(values["WIDTH"])}
            rules[tokens[1]] = rule
        return rules

    def via_layers(self, name):
        if name not in self.vias:
            raise DefError(f"{self.path}: via {name} is neither in the LEF nor in the VIAS section")
        routing = [layer for layer in self.vias[name] if layer in self.widths]
        if len(routing) != 2:
            raise DefError(f"{self.path}: via {name} does not join two routing layers")
        return routing

    def nets(self):
        for first, last, tokens in self.statements("NETS"):
            yield Net(first, last, tokens, self)


class Net:
    def __init__(self, first, last, tokens, design):
        self.first = first
        self.last = last
        self.design = design
        if tokens[0] != "-" or tokens[-1] != ";":
            raise DefError(f"{design.path}:{first + 1}: not a net statement")
        self.name = tokens[1]
        self.connections = []
        self.keywords = []
        self.wiring = []
        self.rule = None
        index = 2
        while tokens[index] == "(":
            end = tokens.index(")", index)
            self.connections.append(tokens[index:end + 1])
            index = end + 1
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"{design.path}:{first + 1}: unexpected '{tokens[index]}' in net {self.name}")
            end = index + 1
            while tokens[end] not in ("+", ";"):
                end += 1
            keyword, values = tokens[index + 1], tokens[index + 2:end]
            if keyword in STATUSES:
                self.wiring.append((keyword, values))
            elif keyword == "NONDEFAULTRULE":
                self.rule = values[0]
            elif keyword in SPECIAL_KEYWORDS and len(values) == SPECIAL_KEYWORDS[keyword]:
                self.keywords.append([keyword] + values)
            elif keyword == "PROPERTY" and len(values) % 2 == 0:
                self.keywords.append([keyword] + values)
            else:
                raise DefError(f"{design.path}:{first + 1}: '+ {keyword}' of net {self.name} is not handled")
            index = end

    def text(self):
        return "".join(self.design.lines[self.first:self.last + 1])

    def header(self):
        words = ["-", self.name] + [" ".join(connection) for connection in self.connections]
        words += ["+ " + " ".join(keyword) for keyword in self.keywords]
        return "    " + " ".join(words)

    def shapes(self):
        """Every shape of the regular wiring, as wires with their width and end extensions, vias and patches."""
        shapes = []
        for status, tokens in self.wiring:
            path = []
            for token in tokens + ["NEW"]:
                if token == "NEW":
                    if path:
                        shapes.extend((status,) + shape for shape in self.path_shapes(path))
                    path = []
                else:
                    path.append(token)
        return shapes

    def path_shapes(self, tokens):
        design = self.design
        where = f"{design.path}:{self.first + 1}: net {self.name}"
        layer = tokens[0]
        index = 1
        rule = self.rule
        if tokens[index] == "TAPER":
            rule = None
            index += 1
        elif tokens[index] == "TAPERRULE":
            rule = tokens[index + 1]
            index += 2
        if tokens[index] == "STYLE":
            raise DefError(f"{where}: STYLE wiring is not handled")
        shapes = []
        previous = None
        mask = None
        virtual = False
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                words = tokens[index + 1:end]
                index = end + 1
                if len(words) not in (2, 3):
                    raise DefError(f"{where}: point {' '.join(words)} is not handled")
                x = previous[0] if words[0] == "*" else int(words[0])
                y = previous[1] if words[1] == "*" else int(words[1])
                extension = int(words[2]) if len(words) == 3 else None
                point = (x, y, extension)
                if previous is not None and not virtual:
                    width = self.width(layer, rule)
                    if (x == previous[0]) == (y == previous[1]):
                        raise DefError(f"{where}: segment to ({x} {y}) is neither horizontal nor vertical")
                    if width % 2:
                        raise DefError(f"{where}: odd width {width} on {layer} has no whole half width")
                    ends = [width // 2 if end[2] is None else end[2] for end in (previous, point)]
                    shapes.append(("wire", layer, width, previous[:2] + (ends[0],), point[:2] + (ends[1],), mask))
                previous = point
                mask = None
                virtual = False
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token == "RECT":
                words = tokens[index + 2:index + 6]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"{where}: RECT is not handled")
                dx0, dy0, dx1, dy1 = map(int, words)
                box = (previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1)
                shapes.append(("rect", layer, box, mask))
                mask = None
                index += 7
            else:
                following = tokens[index + 1:index + 3] + [None, None]
                orient = following[0] if following[0] in ORIENTS else None
                if "DO" in following[:2]:
                    raise DefError(f"{where}: via arrays are not handled")
                if orient not in (None, "N"):
                    raise DefError(f"{where}: via {token} turned {orient} cannot be special wiring")
                shapes.append(("via", layer, token, previous[:2], mask))
                bottom, top = design.via_layers(token)
                if layer not in (bottom, top):
                    raise DefError(f"{where}: via {token} does not reach {layer}")
                layer = top if layer == bottom else bottom
                # A wire that leaves a via starts with the default extension again, as the router reads it
                previous = previous[:2] + (None,)
                mask = None
                index += 2 if orient else 1
        return shapes

    def width(self, layer, rule):
        design = self.design
        if rule is not None:
            if rule not in design.rules:
                raise DefError(f"{design.path}: rule {rule} of net {self.name} is not defined")
            if layer in design.rules[rule]:
                return design.rules[rule][layer]["width"]
        if layer not in design.widths:
            raise DefError(f"{design.path}: net {self.name} has wire on {layer}, which is no routing layer")
        return design.widths[layer]


def special_wiring(shapes):
    """Special wiring of the same geometry: wires, vias, and patches as rectangles."""
    # Special wire ends do not extend by default, so every end gets its extension written out
    lines = []
    for status in STATUSES:
        paths = []
        rects = []
        for shape in shapes:
            if shape[0] != status:
                continue
            kind = shape[1]
            if kind == "wire":
                layer, width, start, end, mask = shape[2:]
                mask_text = f"MASK {mask} " if mask else ""
                paths.append(f"{layer} {width} ( {start[0]} {start[1]} {start[2]} ) {mask_text}( {end[0]} {end[1]} {end[2]} )")
            elif kind == "via":
                layer, name, point, mask = shape[2:]
                mask_text = f"MASK {mask} " if mask else ""
                paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {mask_text}{name}")
            else:
                layer, box, mask = shape[2:]
                mask_text = f" + MASK {mask}" if mask else ""
                rects.append(f"+ {status}{mask_text} + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
        if paths:
            lines.append(f"      + {status} {paths[0]}")
            lines.extend(f"      NEW {path}" for path in paths[1:])
        lines.extend(f"      {rect}" for rect in rects)
    return lines


def section_count(line, count):
    words = line.split()
    return f"{words[0]} {count} ;\n"


def main():
    parser = argparse.ArgumentParser(
        description="Turn the wiring of every net but the listed ones into special wiring of the same geometry, "
        "and take the wiring off the listed nets.")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then any with vias or rules")
    parser.add_argument("--nets", required=True, help="file with one net to route on each line")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    started = time.time()

    # Hold every other net, with or without wiring, so that the router takes only the listed ones. Special nets
    # take no rule, which the written widths replace.
    try:
        tech = read_lef(args.lef)
        design = Def(args.input, tech)
        wanted = set(Path(args.nets).read_text().split())
        held = []
        routed = []
        counts = {"wire": 0, "via": 0, "rect": 0}
        for net in design.nets():
            if net.name in wanted:
                if net.wiring:
                    raise DefError(f"listed net {net.name} still has wiring in {args.input}")
                routed.append(net.header() + " ;\n")
                wanted.discard(net.name)
                continue
            shapes = net.shapes()
            for shape in shapes:
                counts[shape[1]] += 1
            wiring = special_wiring(shapes)
            if wiring:
                held.append(net.header() + "\n" + "\n".join(wiring) + " ;\n")
            else:
                held.append(net.header() + " ;\n")
    except DefError as error:
        sys.exit(f"def_hold: {error}")
    if wanted:
        sys.exit(f"def_hold: listed nets not in {args.input}: {' '.join(sorted(wanted))}")
    print(f"def_hold: {len(held)} nets held, with {counts['wire']} wires, {counts['via']} vias and "
          f"{counts['rect']} patches as special wiring", flush=True)
    print(f"def_hold: {len(routed)} nets left to route, without wiring", flush=True)

    # Write the held nets at the end of the special nets, and only the listed nets as nets
    lines = design.lines
    nets_start, nets_end = design.sections["NETS"]
    output = []
    if "SPECIALNETS" in design.sections:
        special_start, special_end = design.sections["SPECIALNETS"]
        if special_end > nets_start:
            sys.exit(f"def_hold: {args.input} has its special nets after its nets")
        existing = sum(1 for _ in design.statements("SPECIALNETS"))
        output.extend(lines[:special_start])
        output.append(section_count(lines[special_start], existing + len(held)))
        output.extend(lines[special_start + 1:special_end])
        output.extend(held)
        output.extend(lines[special_end:nets_start])
    else:
        output.extend(lines[:nets_start])
        output.append(f"SPECIALNETS {len(held)} ;\n")
        output.extend(held)
        output.append("END SPECIALNETS\n")
    output.append(section_count(lines[nets_start], len(routed)))
    output.extend(routed)
    output.extend(lines[nets_end:])
    Path(args.output).write_text("".join(output))
    print(f"def_hold: wrote {args.output} in {time.time() - started:.1f} s", flush=True)


if __name__ == "__main__":
    main()
