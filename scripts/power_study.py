#!/usr/bin/env python3
# Power study of a signed-off layout

import argparse
import json
import math
import re
import shutil
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Macro clock pins and the enable that marks an access in that clock
MACRO_CLOCKS = {
    "fakeram_256x128": [("clk", "ce_in")],
    "fakeram_256x64": [("clk", "ce_in")],
    "fakeregfile_64x64": [("wclk", "wen_in"), ("rclk", "ren_in")],
}

BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
GATE = re.compile(r"ICG")
REGISTER = re.compile(r"(SDF|DFF)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}

# Rows of the register lists, and what counts as a register that holds its data or a gate that is mostly shut
WIDEST = 20
QUIET_BITS = 8
QUIET_RATE = 0.05
GATED_DUTY = 0.1


class StudyError(Exception):
    pass


def note(text):
    print(f"power_study: {text}", file=sys.stderr, flush=True)


def need(path):
    if not path.is_file():
        raise StudyError(f"missing file {path}")
    return path


# Sign-off figures

def read_figures(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        raise StudyError(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise StudyError(f"{path}: no figures")
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise StudyError(f"{path}: no figure {key}")

    # Take the clock ports from the power check's own period items
    items = report.get("checks", {}).get("power", {}).get("items", [])
    clocks = [item["name"].removeprefix("period/") for item in items if item.get("name", "").startswith("period/")]
    if not clocks:
        raise StudyError(f"{path}: the power check names no clock in a period item")
    return figures, clocks


def read_instances(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise StudyError(f"{path}:1: the header is not {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise ValueError
        except ValueError:
            raise StudyError(f"{path}:{number}: unread instance line: {line!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, values[3]) + 1e-15:
            raise StudyError(f"{path}:{number}: the parts do not add up to the total: {line!r}")
        if fields[0] in instances:
            raise StudyError(f"{path}:{number}: instance {fields[0]} given twice")
        instances[fields[0]] = (fields[1], *values)
    if not instances:
        raise StudyError(f"{path}: no instance")
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    trailer = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if trailer or not line.strip():
            continue
        if line.startswith("foreach "):
            trailer = True
            continue
        match = pattern.fullmatch(line)
        try:
            if not match:
                raise ValueError
            toggles, duty = float(match[2]), float(match[3])
            if toggles < 0 or not 0 <= duty <= 1:
                raise ValueError
        except ValueError:
            raise StudyError(f"{path}:{number}: unread activity line: {line!r}")
        activity[re.sub(r"\\(.)", r"\1", match[1])] = (toggles, duty)
    if not activity:
        raise StudyError(f"{path}: no activity")
    return activity


def read_allowances(path):
    try:
        limits = tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise StudyError(f"{path}: not TOML ({error})")
    allowances = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowances, dict) or not allowances:
        raise StudyError(f"{path}: no power.macro_mw")
    return allowances


# Liberty of the macros

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(text):
    """Nested groups as (name, arguments, attributes, children)."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token.strip() and not token.startswith("/*")
              and token != "\\\n"]
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, arguments, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                attributes[key] = value.strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    attributes[key] = values
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {key!r}")
        return (name, arguments, attributes, children)

    top = group("", [])
    return top[3]


def read_macro_energies(folder):
    """Energy per toggle in pJ of each macro input pin's internal power, averaged over rise and fall."""
    files = sorted(folder.glob("macro*.lib"))
    if not files:
        raise StudyError(f"missing file {folder}/macro*.lib")
    energies = {}
    for path in files:
        try:
            libraries = parse_liberty(path.read_text())
        except (ValueError, IndexError) as error:
            raise StudyError(f"{path}: unread Liberty ({error})")
        for library in libraries:
            units = library[2]
            capacitance = [value.lower() for value in units.get("capacitive_load_unit", [])]
            if units.get("voltage_unit") != "1V" or capacitance != ["1", "pf"]:
                raise StudyError(f"{path}: energies are read in pJ, which needs voltage_unit 1V and "
                                 f"capacitive_load_unit (1,pf)")
            for cell in (child for child in library[3] if child[0] == "cell"):
                pins = energies.setdefault(cell[1][0], {})
                for pin in (child for child in cell[3] if child[0] in ("pin", "bus")):
                    for power in (child for child in pin[3] if child[0] == "internal_power"):
                        if "related_pin" in power[2]:
                            continue
                        tables = [child for child in power[3] if child[0] in ("rise_power", "fall_power")]
                        values = [float(value) for table in tables for text in table[2].get("values", [])
                                  for value in text.split(",")]
                        if len(tables) != 2 or not values or max(values) != min(values):
                            raise StudyError(f"{path}: pin {pin[1][0]} of {cell[1][0]} has no flat rise and fall energy")
                        pins[pin[1][0]] = values[0]
    return energies


# Final netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def read_netlist(path):
    """Each instance's cell and pin connections; a pin holds a net name or a list of them."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", need(path).read_text(), flags=re.S)
    tokens = [next(group for group in match.groups() if group is not None) for match in NETLIST_TOKEN.finditer(text)]
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise StudyError(f"{path}: expected {value!r}, found {tokens[position]!r} near token {position}")
        position += 1

    def net():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                nets.append(net())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return nets
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            name += "[" + tokens[position + 1] + "]"
            expect_at = position + 2
            if tokens[expect_at] != "]":
                raise StudyError(f"{path}: a part select on {name} is not read")
            position = expect_at + 1
        return name

    instances = {}
    modules = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            modules += 1
            if modules > 1:
                raise StudyError(f"{path}: more than one module; the study reads a flat netlist")
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout", "wire"):
            position = tokens.index(";", position) + 1
        elif token == "assign":
            raise StudyError(f"{path}: an assign statement is not read")
        elif token == "endmodule":
            position += 1
        else:
            cell, name = token, tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                pins[pin] = net() if tokens[position] != ")" else None
                expect(")")
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            if name in instances:
                raise StudyError(f"{path}: instance {name} given twice")
            instances[name] = (cell, pins)
    if not instances:
        raise StudyError(f"{path}: no instance")
    return instances


# Clock tree

def trace_clocks(netlist, clocks):
    """Walk from each clock port through buffers, inverters and clock gates to the clock pins that they reach."""
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if isinstance(net, str) and pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    tree, sinks, others = {}, {}, []
    for clock in clocks:
        if clock not in loads:
            raise StudyError(f"the clock port {clock} drives nothing in the netlist")
        front = [(clock, None)]
        while front:
            net, gate = front.pop()
            for name, pin in loads[net]:
                cell, pins = netlist[name]
                if name in tree:
                    raise StudyError(f"{name} is reached twice from the clock ports")
                if BUFFER.match(cell) and pin == "A":
                    tree[name] = (clock, "buffer", gate)
                    front.append((pins["Y"], gate))
                elif GATE.match(cell) and pin == "CLK":
                    tree[name] = (clock, "gate", gate)
                    front.append((pins["GCLK"], name))
                elif (REGISTER.match(cell) and pin == "CLK") or pin in dict(MACRO_CLOCKS.get(cell, [])):
                    sink = name if REGISTER.match(cell) else f"{name}.{pin}"
                    if sink in sinks:
                        raise StudyError(f"{sink} is reached twice from the clock ports")
                    sinks[sink] = (clock, gate)
                else:
                    others.append(f"{name}.{pin} ({cell}) on {clock}")
    return tree, sinks, others


# Registers

def register_rows(netlist, instances, activity, sinks):
    """Clock, gate, cell, clock and data toggles, D duty and power of every register."""
    rows = {}
    for name, (cell, pins) in netlist.items():
        if not REGISTER.match(cell):
            continue
        if name not in sinks:
            raise StudyError(f"the clock pin of register {name} is reached from no clock port")
        if name not in instances:
            raise StudyError(f"register {name} has no line in instances.tsv")
        toggles = {}
        for pin in ("CLK", "D", "Q", "QN"):
            if pins.get(pin) is None:
                continue
            if f"{name}.{pin}" not in activity:
                raise StudyError(f"no activity for the register pin {name}.{pin}")
            toggles[pin] = activity[f"{name}.{pin}"]
        if "CLK" not in toggles or "D" not in toggles:
            raise StudyError(f"register {name} has no connected CLK or D pin")
        clock, gate = sinks[name]
        data = toggles["D"][0] + sum(toggles[pin][0] for pin in ("Q", "QN") if pin in toggles)
        rows[name] = {"cell": cell, "clock": clock, "gate": gate, "clk": toggles["CLK"][0], "data": data,
                      "d": toggles["D"][0], "d_duty": toggles["D"][1], "internal": instances[name][1],
                      "total": instances[name][4]}
    return rows


def solve(rows):
    """Least-squares internal power = a x clock toggles + b x data toggles, with R squared; None if ill-posed."""
    s11 = sum(row["clk"] ** 2 for row in rows)
    s12 = sum(row["clk"] * row["data"] for row in rows)
    s22 = sum(row["data"] ** 2 for row in rows)
    b1 = sum(row["clk"] * row["internal"] for row in rows)
    b2 = sum(row["data"] * row["internal"] for row in rows)
    determinant = s11 * s22 - s12 * s12
    if len(rows) < 20 or determinant <= 1e-9 * s11 * s22:
        return None
    a, b = (b1 * s22 - b2 * s12) / determinant, (s11 * b2 - s12 * b1) / determinant
    mean = sum(row["internal"] for row in rows) / len(rows)
    residual = sum((row["internal"] - a * row["clk"] - b * row["data"]) ** 2 for row in rows)
    spread = sum((row["internal"] - mean) ** 2 for row in rows)
    return a, b, 1 - residual / spread if spread else 1.0


def fit_clock_pins(registers):
    """Energy per clock toggle of each register cell, fitted to the sign-off's own instance power."""
    pooled = solve(list(registers.values()))
    if pooled is None:
        raise StudyError("the register power can't be fitted to clock and data toggles")
    by_cell = defaultdict(list)
    for row in registers.values():
        by_cell[row["cell"]].append(row)
    fits = {}
    for cell, rows in by_cell.items():
        own = solve(rows)
        fits[cell] = (*(own or pooled), len(rows), own is None)
    for row in registers.values():
        row["clock_pin"] = fits[row["cell"]][0] * row["clk"]
    return fits


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    depth = 1
    while depth < len(parts) - 1 and re.fullmatch(r"g_\w+\[\d+\]", parts[depth - 1]):
        depth += 1
    return ".".join(parts[:depth])


def stem_of(name):
    parts = re.sub(r"\$.*$", "", name).split(".")
    base = re.sub(r"(\[\d+\])+$", "", parts[-1])
    if re.fullmatch(r"_\d+_", base):
        base = "(unnamed)"
    return ".".join(parts[:-1] + [base])


# Top-level instances that belong to no unit, first match wins
NO_UNIT = [
    ("repair and hold buffers", r"(rebuffer|hold|load_slew|remap)\d"),
    ("port buffers", r"(input|output|scan_out_buffer_)\d"),
    ("scan enable tree", r"scan_en_tree_"),
    ("spare cells", r"spare_"),
    ("filler, tap and edge cells", r"(FILLER|TAP|PHY_EDGE|DECAP)"),
    ("other top-level cells", r""),
]


# Tables

def mw(watts):
    return f"{watts * 1e3 + 0.0:.3f}".replace("-0.000", "0.000")


def rate(value):
    text = f"{value:.4g}"
    return re.sub(r"e\+?(-?)0*(\d)", r"e\1\2", text)


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "n/a"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append("   * - " + "\n     - ".join(str(cell) for cell in row))
    return "\n".join(lines) + "\n"


def heading(text):
    return f"{text}\n{'-' * len(text)}\n"


def vt_class(cell, macros):
    if cell in macros:
        return "macros"
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"L": "LVT", "SL": "SLVT", "R": "RVT"}[match[1]] if match else "other"


# Inputs and their cross-checks

def load(folder, netlist_path, limits_path):
    note(f"reading {folder}")
    figures, clocks = read_figures(folder / "report.json")
    instances = read_instances(folder / "power" / "instances.tsv")
    note(f"{len(instances)} instances in instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    note(f"{len(activity)} pins with activity")
    allowances = read_allowances(limits_path)
    energies = read_macro_energies(folder / "power")

    # Check every macro clock and enable pin for activity
    macros = {name: row for name, row in instances.items() if row[0] in MACRO_CLOCKS}
    if not macros:
        raise StudyError("instances.tsv holds no macro")
    for name, row in macros.items():
        for clock_pin, enable in MACRO_CLOCKS[row[0]]:
            for pin in (clock_pin, enable):
                if f"{name}.{pin}" not in activity:
                    raise StudyError(f"no activity for the macro pin {name}.{pin}")
            if clock_pin not in energies.get(row[0], {}):
                raise StudyError(f"the Liberty of {row[0]} gives no internal energy on {clock_pin}")
        if row[0] not in allowances:
            raise StudyError(f"power.macro_mw gives no allowance for {row[0]}")
    for clock in clocks:
        if clock not in activity:
            raise StudyError(f"no activity for the clock port {clock}")

    # Check that the instances add up to the report's figures
    total = figures["power_mw"] / 1e3
    parts = [sum(row[index] for row in instances.values()) for index in (1, 2, 3)]
    macro_liberty = sum(row[4] for row in macros.values())
    allowance = sum(allowances[row[0]] for row in macros.values()) / 1e3
    for key, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), parts):
        if abs(value * 1e3 - figures[key]) > 1e-6 * max(1.0, figures[key]):
            raise StudyError(f"instances.tsv sums to {value * 1e3:.6f} mW of {key}, the report gives {figures[key]:.6f}")
    if abs((macro_liberty + allowance) * 1e3 - figures["macro_power_mw"]) > 1e-4:
        raise StudyError(f"the macros' Liberty power and allowances make {(macro_liberty + allowance) * 1e3:.4f} mW, "
                         f"the report gives macro_power_mw {figures['macro_power_mw']:.4f}")
    if abs(sum(parts) + allowance - total) > 1e-7:
        raise StudyError("internal, switching and leakage power and the allowances do not add up to power_mw")

    # Trace the clocks in the final netlist
    note(f"reading {netlist_path}")
    netlist = read_netlist(netlist_path)
    missing = sorted(set(netlist) - set(instances))
    if missing:
        raise StudyError(f"{len(missing)} netlist instances have no line in instances.tsv, such as {missing[0]}")
    tree, sinks, others = trace_clocks(netlist, clocks)
    registers = register_rows(netlist, instances, activity, sinks)
    fits = fit_clock_pins(registers)
    note(f"{len(tree)} clock tree cells, {len(registers)} registers, {len(sinks) - len(registers)} macro clock pins")
    if len(sinks) - len(registers) != sum(len(MACRO_CLOCKS[row[0]]) for row in macros.values()):
        raise StudyError("some macro clock pins are reached from no clock port")
    inputs = json.loads((folder / "report.json").read_text()).get("inputs", {})
    return {"figures": figures, "clocks": clocks, "instances": instances, "activity": activity,
            "allowances": allowances, "energies": energies, "macros": macros, "total": total, "parts": parts,
            "macro_liberty": macro_liberty, "allowance": allowance, "tree": tree, "sinks": sinks, "others": others,
            "registers": registers, "fits": fits,
            "digest": next((value for key, value in inputs.items() if key.endswith("final.def")), None)}


# Sections

def by_group(s):
    figures, total, parts = s["figures"], s["total"], s["parts"]
    rows = [["internal", mw(parts[0]), percent(parts[0], total)],
            ["switching", mw(parts[1]), percent(parts[1], total)],
            ["leakage", mw(parts[2]), percent(parts[2], total)],
            ["macro allowances (not in Liberty)", mw(s["allowance"]), percent(s["allowance"], total)],
            ["total", mw(total), "100.0"]]
    text = [heading("Power by group"), table("Sign-off power by kind", ["Kind", "mW", "Share (%)"], rows)]
    rows = [[key.removesuffix("_power_mw"), f"{figures[key]:.3f}", percent(figures[key] / 1e3, total)]
            for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")]
    rows.append(["macro, Liberty", mw(s["macro_liberty"]), percent(s["macro_liberty"], total)])
    counts = defaultdict(int)
    for row in s["macros"].values():
        counts[row[0]] += 1
    for cell in sorted(counts):
        share = counts[cell] * s["allowances"][cell] / 1e3
        rows.append([f"macro, allowance of {counts[cell]} x {cell} at {s['allowances'][cell]:g} mW", mw(share),
                     percent(share, total)])
    rows.append(["macro, all", f"{figures['macro_power_mw']:.3f}", percent(figures["macro_power_mw"] / 1e3, total)])
    rows.append(["total", f"{figures['power_mw']:.3f}", "100.0"])
    text.append(table("Sign-off power by group", ["Group", "mW", "Share (%)"], rows))
    return text


def by_unit(s):
    instances, macros, total = s["instances"], s["macros"], s["total"]
    units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, watts) in instances.items():
        if name in macros:
            continue
        unit = unit_of(name)
        if unit is None:
            kind = "clock tree" if name in s["tree"] else next(label for label, pattern in NO_UNIT if re.match(pattern, name))
            unit = f"(no unit) {kind}"
        row = units[unit]
        row[0] += 1
        row[1] += name in s["registers"]
        for index, value in enumerate((internal, switching, leakage, watts), 2):
            row[index] += value
    order = sorted(units, key=lambda unit: (unit.startswith("("), -units[unit][5]))
    rows = [[unit, row[0], row[1], *(mw(value) for value in row[2:]), percent(row[5], total)]
            for unit in order for row in [units[unit]]]
    for cell in sorted({row[0] for row in macros.values()}):
        names = [name for name, row in macros.items() if row[0] == cell]
        sums = [sum(macros[name][index] for name in names) for index in (1, 2, 3, 4)]
        rows.append([f"macros {cell} (Liberty)", len(names), 0, *(mw(value) for value in sums), percent(sums[3], total)])
    rows.append(["macro allowances", "", "", "", "", "", mw(s["allowance"]), percent(s["allowance"], total)])
    summed = sum(row[5] for row in units.values()) + s["macro_liberty"] + s["allowance"]
    if abs(summed - total) > 1e-7:
        raise StudyError("the units do not add up to power_mw")
    rows.append(["total", len(instances), len(s["registers"]), *(mw(value) for value in s["parts"]), mw(summed), "100.0"])
    return [heading("Power by unit"),
            "A unit is the first level of the instance name, with the instance inside a generate block. Cells that the "
            "layout added outside every unit are grouped by kind, and the macros stand apart.\n",
            table("Power by unit (mW)", ["Unit", "Cells", "Registers", "Internal", "Switching", "Leakage", "Total",
                                        "Share (%)"], rows)]


def macro_clocks(s):
    instances, activity, energies, tree = s["instances"], s["activity"], s["energies"], s["tree"]
    rows, split = [], []
    sums = [0.0, 0.0]
    for name in sorted(s["macros"]):
        cell, internal, switching, leakage, watts = s["macros"][name]
        pins = 0.0
        for clock_pin, enable in MACRO_CLOCKS[cell]:
            clock, gate = s["sinks"][f"{name}.{clock_pin}"]
            toggles, duty = activity[f"{name}.{clock_pin}"][0], activity[f"{name}.{enable}"][1]
            power = energies[cell][clock_pin] * 1e-12 * toggles
            gated = energies[cell][clock_pin] * 1e-12 * activity[clock][0] * duty
            pins += power
            sums[0] += power
            sums[1] += gated
            rows.append([name, clock_pin, clock + (" (gated)" if gate else ""), rate(toggles), enable, f"{duty:.4f}",
                         mw(power), mw(gated), mw(power - gated)])
        if pins > internal * (1 + 1e-6):
            raise StudyError(f"the clock pins of {name} would take {pins * 1e3:.4f} mW, more than its internal power")
        allowance = s["allowances"][cell] / 1e3
        split.append([name, cell, mw(pins), mw(internal - pins), mw(switching), mw(leakage), mw(watts), mw(allowance),
                      mw(watts + allowance)])
    rows.append(["all", "", "", "", "", "", mw(sums[0]), mw(sums[1]), mw(sums[0] - sums[1])])
    s["macro_pins"] = sums[0]

    # Price a new clock gate at the mean of the design's own
    costs = []
    for clock in s["clocks"]:
        gates = [instances[name][4] for name, (source, kind, _) in tree.items() if kind == "gate" and source == clock]
        if gates:
            costs.append(f"{sum(gates) / len(gates) * 1e6:.2f} uW on {clock} ({len(gates)} gates)")
    buffers = [name for name in tree if name.startswith("macro_clock_buffer")]
    text = [heading("Macro clocks"),
            "A macro clock pin's power is its Liberty energy per toggle times the pin's toggle rate. Gated by its "
            "access enable, the pin would toggle only in the cycles in which that enable is set, so the estimate "
            "takes the energy at the clock port's toggle rate times the enable's duty. A pin that is gated already "
            "shows how close its gate comes to that. The allowances are fixed and stay as they are.\n",
            table("Macro clock pins gated by their access enables (mW)",
                  ["Macro", "Pin", "Clock", "Clock toggles/s", "Enable", "Enable duty", "Clock pin power",
                   "Gated estimate", "Saving"], rows),
            table("Liberty power of each macro (mW)",
                  ["Macro", "Cell", "Clock pins (internal)", "Other pins (internal)", "Switching", "Leakage",
                   "Liberty", "Allowance", "Sign-off"], split),
            f"A clock gate of the design takes {' and '.join(costs)} on average, which each new gate adds back. The "
            f"{len(buffers)} macro clock buffers ({mw(sum(instances[name][4] for name in buffers))} mW) are left out "
            f"of the saving.\n"]
    if s["others"]:
        text.append(f"The clock nets also reach {len(s['others'])} pins that are neither a buffer, a gate nor a "
                    f"register, such as {', '.join(s['others'][:3])}.\n")
    return text


def clock_tree(s):
    instances, tree, registers, total = s["instances"], s["tree"], s["registers"], s["total"]
    rows = []
    for clock in s["clocks"]:
        kinds = (("clock buffers", lambda name, kind: kind == "buffer" and not name.startswith("macro_clock_buffer")),
                 ("macro clock buffers", lambda name, kind: kind == "buffer" and name.startswith("macro_clock_buffer")),
                 ("clock gates (ICG)", lambda name, kind: kind == "gate"))
        for label, test in kinds:
            names = [name for name, (source, kind, _) in tree.items() if source == clock and test(name, kind)]
            watts = sum(instances[name][4] for name in names)
            rows.append([f"{label}, {clock}", len(names), mw(watts), percent(watts, total)])
    tree_watts = sum(instances[name][4] for name in tree)
    register_pins = sum(row["clock_pin"] for row in registers.values())
    clocked = tree_watts + register_pins + s["macro_pins"]
    rows += [["clock tree", len(tree), mw(tree_watts), percent(tree_watts, total)],
             ["register clock pins (fit)", len(registers), mw(register_pins), percent(register_pins, total)],
             ["macro clock pins (Liberty)", len(s["sinks"]) - len(registers), mw(s["macro_pins"]),
              percent(s["macro_pins"], total)],
             ["tree and clock pins", "", mw(clocked), percent(clocked, total)]]
    fits = [[cell, count, f"{a * 1e15:.3f}", f"{b * 1e15:.3f}", f"{r2:.4f}" + (" (pooled)" if pooled else ""),
             mw(sum(row["clock_pin"] for row in registers.values() if row["cell"] == cell)),
             mw(sum(row["internal"] for row in registers.values() if row["cell"] == cell))]
            for cell, (a, b, r2, count, pooled) in sorted(s["fits"].items(), key=lambda item: -item[1][3])]
    return [heading("Clock tree"),
            f"The tree is traced in the final netlist from the clock ports through buffers, inverters and clock gates. "
            f"Its {len(tree)} cells take {mw(tree_watts)} mW, and the sign-off's clock group "
            f"{s['figures']['clock_power_mw']:.3f} mW.\n",
            table("Clock tree and clock pins", ["Part", "Cells or pins", "mW", "Share (%)"], rows),
            "The sign-off gives no power for a register's clock pin alone, so it is fitted. For each register cell, "
            "the internal power of its instances is fitted by least squares to a times the clock toggles plus b times "
            "the data toggles (D and Q together), and a times the clock toggles is taken as the clock pin's power. A "
            "cell with fewer than 20 instances takes the fit of all registers (pooled).\n",
            table("Register internal power fitted to clock and data toggles",
                  ["Cell", "Registers", "a (fJ per clock toggle)", "b (fJ per data toggle)", "R squared",
                   "Clock pins (mW)", "Internal (mW)"], fits)]


def ungated(s):
    registers, total = s["registers"], s["total"]
    rows = []
    for clock in s["clocks"]:
        for label, gated in (("behind no gate", False), ("behind a gate", True)):
            chosen = [row for row in registers.values() if row["clock"] == clock and (row["gate"] is not None) == gated]
            watts = sum(row["total"] for row in chosen)
            rows.append([f"{clock}, {label}", len(chosen), mw(watts), mw(sum(row["clock_pin"] for row in chosen)),
                         percent(watts, total)])
    rows.append(["all registers", len(registers), mw(sum(row["total"] for row in registers.values())),
                 mw(sum(row["clock_pin"] for row in registers.values())),
                 percent(sum(row["total"] for row in registers.values()), total)])

    # Group the ungated registers by RTL name
    groups = defaultdict(list)
    for name, row in registers.items():
        if row["gate"] is None:
            groups[(stem_of(name), row["clock"])].append(row)
    summary = []
    for (stem, clock), members in groups.items():
        cycles = sum(row["clk"] for row in members) / 2
        summary.append({"stem": stem, "clock": clock, "bits": len(members),
                        "power": sum(row["total"] for row in members),
                        "clock_pin": sum(row["clock_pin"] for row in members),
                        "per_cycle": sum(row["d"] for row in members) / cycles if cycles else 0.0,
                        "duty": sum(row["d_duty"] for row in members) / len(members)})

    def listing(chosen):
        return [[group["stem"], group["clock"], group["bits"], mw(group["power"]), mw(group["clock_pin"]),
                 f"{group['per_cycle']:.4f}", f"{group['duty']:.3f}"] for group in chosen]

    header = ["Register", "Clock", "Bits", "Power (mW)", "Clock pins, fit (mW)", "D toggles per clock cycle", "D duty"]
    widest = sorted(summary, key=lambda group: (-group["bits"], -group["power"]))[:WIDEST]
    quiet = [group for group in summary if group["bits"] >= QUIET_BITS and group["per_cycle"] < QUIET_RATE]
    quiet.sort(key=lambda group: -group["clock_pin"])
    return [heading("Registers behind no clock gate"),
            "A register is behind no gate when its clock pin is reached from the clock port through buffers and "
            "inverters alone.\n",
            table("Registers by clock and gating", ["Registers", "Count", "Power (mW)", "Clock pins, fit (mW)",
                                                    "Share (%)"], rows),
            f"The {WIDEST} widest registers behind no gate, by RTL name (bits of one name together):\n",
            table("Widest registers behind no gate", header, listing(widest)),
            f"Registers behind no gate of at least {QUIET_BITS} bits whose D pins toggle in fewer than "
            f"{QUIET_RATE:g} of the clock cycles, by the power of their clock pins. There are {len(quiet)}, with "
            f"{sum(group['bits'] for group in quiet)} bits and {mw(sum(group['clock_pin'] for group in quiet))} mW in "
            f"their clock pins; the table shows the first {min(len(quiet), WIDEST)}.\n",
            table("Registers behind no gate that hold their data", header, listing(quiet[:WIDEST]))]


def leakage(s):
    instances, macros, total = s["instances"], s["macros"], s["total"]
    macro_cells = {row[0] for row in macros.values()}
    classes = defaultdict(lambda: [0, 0.0])
    for row in instances.values():
        entry = classes[vt_class(row[0], macro_cells)]
        entry[0] += 1
        entry[1] += row[3]
    leak = s["parts"][2]
    rows = [[label, classes[label][0], mw(classes[label][1]), percent(classes[label][1], leak),
             percent(classes[label][1], total)] for label in ("LVT", "SLVT", "RVT", "macros", "other") if label in classes]
    rows.append(["all", len(instances), mw(leak), "100.0", percent(leak, total)])

    # Price a move of every SLVT cell to its LVT twin by the mean leakage of cells in both classes
    means = defaultdict(lambda: [0, 0.0])
    for row in instances.values():
        entry = means[row[0]]
        entry[0] += 1
        entry[1] += row[3]
    twins = [(cell, cell.replace("_SL", "_L")) for cell in means if cell.endswith("_ASAP7_75t_SL")
             and cell.replace("_ASAP7_75t_SL", "_ASAP7_75t_L") in means]
    slvt = sum(means[cell][1] for cell, _ in twins)
    lvt = sum(means[cell][0] * means[twin][1] / means[twin][0] for cell, twin in twins)
    return [heading("Leakage by threshold class"),
            table("Leakage at the sign-off corner", ["Class", "Instances", "Leakage (mW)", "Share of leakage (%)",
                                                     "Share of power (%)"], rows),
            f"Moving every SLVT cell to its LVT twin would take their leakage from {mw(slvt)} to about {mw(lvt)} mW "
            f"(by the mean leakage of the LVT cells of the same name), a saving of {mw(slvt - lvt)} mW or "
            f"{100 * (slvt - lvt) / total:.3f} % of the power.\n"]


def gated_clocks(s):
    registers, activity, tree = s["registers"], s["activity"], s["tree"]

    # Take the most common register cell, and its quietest register on each clock behind no gate as the reference
    counts = defaultdict(int)
    for row in registers.values():
        counts[row["cell"]] += 1
    cell = max(counts, key=counts.get)
    references = {}
    for clock in s["clocks"]:
        free = [(row["data"], name) for name, row in registers.items()
                if row["cell"] == cell and row["clock"] == clock and row["gate"] is None]
        if free:
            references[clock] = min(free)[1]
    if not references:
        raise StudyError(f"no {cell} register is behind no gate")

    # Take the lowest-duty gate of each unit, and its quietest register of that cell
    best = {}
    for gate, (clock, kind, _) in tree.items():
        if kind != "gate" or clock not in references:
            continue
        if f"{gate}.ENA" not in activity:
            raise StudyError(f"no activity for the clock gate pin {gate}.ENA")
        duty = activity[f"{gate}.ENA"][1]
        behind = [(row["data"], name) for name, row in registers.items() if row["gate"] == gate and row["cell"] == cell]
        unit = unit_of(gate)
        if behind and duty < GATED_DUTY and (unit not in best or duty < best[unit][0]):
            best[unit] = (duty, gate, min(behind)[1])
    if not best:
        raise StudyError(f"no clock gate with an enable duty under {GATED_DUTY:g} has a {cell} register behind it")
    rows = []
    for duty, gate, name in sorted(best.values()):
        row = registers[name]
        reference = registers[references[row["clock"]]]
        rows.append([gate, f"{duty:.4f}", name, rate(row["clk"]), rate(row["data"]),
                     f"{row['clk'] / reference['clk']:.4g}", f"{row['internal'] * 1e9:.3f}",
                     f"{row['internal'] / reference['internal']:.4g}"])
    text = ", ".join(f"{references[clock]} on {clock} ({rate(registers[references[clock]]['clk'])} clock toggles/s, "
                     f"{rate(registers[references[clock]]['data'])} data toggles/s, "
                     f"{registers[references[clock]]['internal'] * 1e9:.3f} nW internal)" for clock in references)
    return [heading("Gated clocks in the sign-off's power"),
            f"If the sign-off counted a gated clock at the rate of its source, a register behind a gate would take as "
            f"much internal power as one behind no gate. The registers below are {cell}, each the quietest of its cell "
            f"behind the gate of lowest enable duty in its unit, set against the quietest such register behind no "
            f"gate on the same clock: {text}.\n",
            table("Registers behind gates with a low enable duty",
                  ["Clock gate", "Enable duty", "Register", "Clock toggles/s", "Data toggles/s",
                   "Toggle ratio", "Internal (nW)", "Power ratio"], rows)]


def render(s):
    lines = ["Power of the final layout", "=========================", "",
             "These tables come from the sign-off's power check of the final layout"
             + (f" (final DEF SHA-256 {s['digest'][:12]})" if s["digest"] else "")
             + ", at the workload's activity on the TT corner: "
             + ", ".join(f"{clock} toggles {rate(s['activity'][clock][0])} times a second" for clock in s["clocks"])
             + ".", ""]
    for section in (by_group, by_unit, macro_clocks, clock_tree, ungated, leakage, gated_clocks):
        note(f"writing {section.__name__.replace('_', ' ')}")
        lines += [part.rstrip("\n") + "\n" for part in section(s)]
    return "\n".join(lines)


# Damaged copies

def damage(folder, target, kind):
    """Copy the sign-off's inputs to TARGET with one fault of KIND."""
    if target.exists():
        shutil.rmtree(target)
    (target / "power").mkdir(parents=True)
    (target / "activity").mkdir()
    shutil.copy(need(folder / "report.json"), target / "report.json")
    shutil.copy(need(folder / "power" / "instances.tsv"), target / "power" / "instances.tsv")
    for path in folder.glob("power/macro*.lib"):
        shutil.copy(path, target / "power" / path.name)
    shutil.copy(need(folder / "activity" / "activity.tcl"), target / "activity" / "activity.tcl")
    if kind == "line":
        path = target / "power" / "instances.tsv"
        lines = path.read_text().splitlines()
        cut = next(index for index in range(len(lines) // 2, len(lines)) if REGISTER.match(lines[index].split("\t")[1]))
        lines[cut] = "\t".join(lines[cut].split("\t")[:3])
        path.write_text("\n".join(lines) + "\n")
        what = f"instances.tsv line {cut + 1} ({lines[cut].split()[0]}) cut after its internal power"
    elif kind == "figure":
        path = target / "report.json"
        report = json.loads(path.read_text())
        del report["figures"]["clock_power_mw"]
        path.write_text(json.dumps(report, indent=1))
        what = "report.json without clock_power_mw"
    elif kind == "macro":
        path = target / "activity" / "activity.tcl"
        lines = path.read_text().splitlines(keepends=True)
        pattern = re.compile(r'set "::so::activity\(\S*u_macro\.(wen_in|ce_in)\)"')
        cut = next(index for index, line in enumerate(lines) if pattern.match(line))
        what = f"activity.tcl without line {cut + 1} ({lines[cut].split()[1]})"
        path.write_text("".join(lines[:cut] + lines[cut + 1:]))
    elif kind == "file":
        (target / "activity" / "activity.tcl").unlink()
        what = "no activity.tcl"
    else:
        raise StudyError(f"no damage of kind {kind}")
    note(f"wrote {target}: {what}")


def main():
    parser = argparse.ArgumentParser(description="power of a signed-off layout, as reStructuredText tables")
    parser.add_argument("folder", type=Path, help="the sign-off's output folder of the power check")
    parser.add_argument("netlist", type=Path, nargs="?", help="the final netlist")
    parser.add_argument("--limits", type=Path, help="the limits file with power.macro_mw")
    parser.add_argument("--out", type=Path, help="write the tables here, not to stdout")
    parser.add_argument("--damage", type=Path, metavar="COPY", help="write a damaged copy of the folder and stop")
    parser.add_argument("--kind", choices=("line", "figure", "macro", "file"), default="line",
                        help="the damage: an instance line cut, a figure left out, a macro pin's activity left out, "
                             "or the activity file left out")
    args = parser.parse_args()
    try:
        if args.damage:
            damage(args.folder, args.damage, args.kind)
            return 0
        if args.netlist is None or args.limits is None:
            raise StudyError("give the final netlist and --limits")
        text = render(load(args.folder, args.netlist, args.limits))
    except StudyError as error:
        print(f"power_study: FAIL: {error}", file=sys.stderr)
        return 1
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
        note(f"wrote {args.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
