#!/usr/bin/env python3
# Functional patch between two netlists

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")
PREFIX = "eco_"


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# Read pin directions from LEF
def read_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# Read a flat netlist: ports and instances with their pin nets
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [b.strip() for b in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        instances[name.lstrip("\\")] = (cell, connections)
    if "assign" in re.findall(r"^\s*(assign)\b", body, re.M):
        fail(f"{path} has assign statements, which this script does not read")
    if not instances:
        fail(f"no instances read from {path}")
    return ports, instances


def bare(net):
    return net.lstrip("\\").strip()


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                fail(f"{path}: cell {cell} of {name} has no LEF")
            for pin, net in pins.items():
                if not net:
                    continue
                direction = directions[cell].get(pin)
                if direction is None:
                    fail(f"{path}: {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[bare(net)] = (name, pin)
                else:
                    self.loads.setdefault(bare(net), []).append((name, pin))

    def is_boundary(self, instance):
        cell = self.instances[instance][0]
        return bool(SEQUENTIAL.match(cell) or MACRO.match(cell))

    # Logic cells between the given nets and the boundary
    def cone(self, nets):
        cells = set()
        stack = [bare(n) for n in nets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or self.is_boundary(source[0]):
                continue
            instance = source[0]
            cells.add(instance)
            cell, pins = self.instances[instance]
            for pin, n in pins.items():
                if n and self.directions[cell][pin] != "OUTPUT":
                    stack.append(bare(n))
        return cells


def tcl_quote(name):
    return "{" + name + "}"


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else "\\" + name + " "


# Old netlist with the old cone taken out and the new one put in, for a proof against the new netlist
def write_patched(path, old, changed, old_cone, cone, net_of):
    text = Path(old.path).read_text()
    blocks = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
    targets = {name: pin for name, pin in changed}
    out = []
    position = 0
    for match in blocks.finditer(text):
        name = match.group(3).lstrip("\\")
        if name not in old.instances:
            continue
        out.append(text[position:match.start()])
        position = match.end()
        if name in old_cone:
            continue
        block = match.group(0)
        if name in targets:
            pin = targets[name]
            block, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % re.escape(pin),
                                   lambda m: f".{pin}({verilog_name(net_of[(name, pin)])})", block)
            if count != 1:
                fail(f"cannot rewire {name}/{pin} in the patched netlist")
        out.append(block)
    tail = text[position:]
    end = tail.rindex("endmodule")
    wires = [f"  wire {verilog_name(net)};" for net in sorted({n for cell in cone for n in cell[2].values()
                                                                 if n.startswith(PREFIX)})]
    head = "".join(out)
    header = head.index(";\n", head.index("module")) + 2
    out = [head[:header] + "\n".join(wires) + "\n" + head[header:]]
    added = []
    for name, cell, pins in cone:
        connections = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
        added.append(f"  {cell} {verilog_name(name)} (\n{connections}\n  );")
    Path(path).write_text("".join(out) + tail[:end] + "\n".join(added) + "\n" + tail[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the start layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", required=True, help="registers whose next state differs, one 'instance pin' a line")
    parser.add_argument("--tcl", required=True, help="patch for the layout")
    parser.add_argument("--patched", required=True, help="old netlist with the patch, to be proved equal to the new one")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", default="", help="pattern that every changed register must match")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    print(f"eco_cones: {len(old.instances)} cells in {args.old}, {len(new.instances)} in {args.new}")
    if old.ports != new.ports:
        fail("the ports differ")

    # Changed registers, matched by name in both netlists
    changed = []
    for line in Path(args.changed).read_text().splitlines():
        if not line.strip():
            continue
        name, pin = line.split()
        for netlist in (old, new):
            if name not in netlist.instances or not netlist.is_boundary(name):
                fail(f"{name} is no register of {netlist.path}")
            if pin not in netlist.instances[name][1]:
                fail(f"{name} has no pin {pin} in {netlist.path}")
        changed.append((name, pin))
    if not changed:
        fail(f"{args.changed} lists no register")
    if args.expect:
        stray = [p for p in changed if not re.fullmatch(args.expect, p[0])]
        if stray:
            fail(f"changed registers outside {args.expect}: {stray[:10]}")

    # New cone, with its inputs from the boundary
    cone = new.cone(new.instances[n][1][p] for n, p in changed)
    cone_nets = {bare(pins[pin]) for name in cone for pin, (cell, pins) in
                 [(p, new.instances[name]) for p in new.instances[name][1]]
                 if directions[cell][pin] == "OUTPUT" and pins[pin]}
    boundary = {}
    for name in cone:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            net = bare(net)
            if net and directions[cell][pin] != "OUTPUT" and net not in cone_nets:
                source = new.driver.get(net)
                if source is None:
                    fail(f"cone input {net} has no driver (ports and constants are not handled)")
                if not new.is_boundary(source[0]) or source[0] not in old.instances:
                    fail(f"cone input {net} comes from {source}, which is not a register of both netlists")
                boundary[net] = source
    print(f"eco_cones: new cone of {len(cone)} cells, {len(cone_nets)} nets, {len(boundary)} inputs")

    # Old cone: logic in front of the changed registers that feeds nothing else
    old_cone = old.cone(old.instances[n][1][p] for n, p in changed)
    targets = {(n, p) for n, p in changed}
    while True:
        shared = set()
        for name in old_cone:
            cell, pins = old.instances[name]
            for pin, net in pins.items():
                if directions[cell][pin] != "OUTPUT" or not net:
                    continue
                for load in old.loads.get(bare(net), []):
                    if load[0] not in old_cone and load not in targets:
                        shared.add(name)
        if not shared:
            break
        old_cone -= shared

    # Name the patch's nets after the old registers' outputs, or as new nets
    def patch_net(net):
        if net in boundary:
            instance, pin = boundary[net]
            return bare(old.instances[instance][1][pin])
        return PREFIX + "net_" + net

    patch_cells = []
    for name in sorted(cone):
        cell, pins = new.instances[name]
        patch_cells.append((eco_name(name), cell, {pin: patch_net(bare(net)) for pin, net in pins.items() if net}))
    net_of = {(n, p): patch_net(bare(new.instances[n][1][p])) for n, p in changed}
    write_patched(args.patched, old, changed, old_cone, patch_cells, net_of)

    lines = ["# Functional patch, written by scripts/eco_cones.py", ""]
    lines.append("set eco_changed {")
    lines += [f"  {{{tcl_quote(n)} {p}}}" for n, p in changed]
    lines.append("}")
    lines.append("set eco_inputs {")
    for net, (instance, pin) in sorted(boundary.items()):
        lines.append(f"  {{{tcl_quote(PREFIX + 'net_' + net)} {tcl_quote(instance)} {pin}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(cone):
        cell, pins = new.instances[name]
        connections = " ".join(f"{{{pin} {tcl_quote(PREFIX + 'net_' + bare(net))}}}" for pin, net in sorted(pins.items()) if net)
        lines.append(f"  {{{tcl_quote(eco_name(name))} {cell} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_outputs {")
    for name, pin in changed:
        lines.append(f"  {{{tcl_quote(name)} {pin} {tcl_quote(PREFIX + 'net_' + bare(new.instances[name][1][pin]))}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = [f"changed registers: {len(changed)}"]
    report += [f"  {n} {p}" for n, p in changed]
    report.append(f"old cone: {len(old_cone)} cells")
    report.append(f"new cone: {len(cone)} cells, {len(boundary)} inputs from registers")
    cells = {}
    for name in cone:
        cells[new.instances[name][0]] = cells.get(new.instances[name][0], 0) + 1
    report += [f"  {count:4d} {cell}" for cell, count in sorted(cells.items())]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


def eco_name(name):
    head, dot, tail = name.rpartition(".")
    return f"{head}{dot}{PREFIX}{tail.lstrip('_')}"


if __name__ == "__main__":
    main()
