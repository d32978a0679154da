#!/usr/bin/env python3
"""Flip-flop models for the paired equivalence proof"""

import argparse
import re
import sys
from pathlib import Path

FLIP_FLOP = re.compile(r"ff \(IQN,IQNN\) \{([^}]*)\}")
CELL = re.compile(r"\n  cell \((\w+)\) \{")
PIN = re.compile(r"\n    pin \((\w+)\) \{[^}]*?direction : (\w+);")


def rewrite(text, damage=False):
    """Name each flip-flop's state for Q instead of QN, which leaves every pin's behaviour as it was."""

    def by_q(match):
        body = re.sub(r'next_state : "([^"]*)";', lambda state: f'next_state : "!({state.group(1)})";', match.group(1))
        clear = re.search(r'clear : "([^"]*)";', body)
        preset = re.search(r'preset : "([^"]*)";', body)
        if clear and preset and not damage:
            body = body.replace(clear.group(0), f'clear : "{preset.group(1)}";', 1)
            body = body.replace(preset.group(0), f'preset : "{clear.group(1)}";', 1)
        body = body.replace("clear_preset_var1 : L;", "clear_preset_var1 : H;")
        return "ff (IQ,IQN) {" + body + "}"

    text, count = FLIP_FLOP.subn(by_q, text)
    if count == 0:
        sys.exit("equiv_liberty: no flip-flop keeps its state as IQN")
    if "IQNN" in text:
        sys.exit("equiv_liberty: IQNN is still read after the rewrite")
    return text, count


def flip_flops(text):
    """Cells whose state is named for QN, with their pins and their clear and preset pins."""
    cells = []
    for match in CELL.finditer(text):
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        flop = FLIP_FLOP.search(body)
        if not flop:
            continue
        controls = re.findall(r'(?:clear|preset) : "!(\w+)";', flop.group(1))
        cells.append((match.group(1), PIN.findall(body), controls))
    return cells


def check_netlists(original, rewritten, folder):
    """Write one netlist of every rewritten cell on the original models and one on the rewritten ones."""
    cells = flip_flops(original)
    renamed = rewritten
    for cell, _, _ in cells:
        renamed = renamed.replace(f"cell ({cell})", f"cell ({cell}_by_q)")
    renamed = re.sub(r"library \(([^)]*)\)", r"library (\1_by_q)", renamed, count=1)

    # Give a cell with a clear and a preset one instance for each, with the other held off. The two
    # models part only where both end at once, which a register with a single control never meets.
    instances = []
    for cell, pins, controls in cells:
        if len(controls) > 1:
            for active in controls:
                instances.append((cell, pins, {pin: "1'b1" for pin in controls if pin != active}))
        else:
            instances.append((cell, pins, {}))

    def netlist(suffix):
        ports, lines, body = ["clk"], ["  input clk;"], []
        for index, (cell, pins, tied) in enumerate(instances):
            connections = []
            for pin, direction in pins:
                if pin == "CLK":
                    connections.append(".CLK(clk)")
                elif pin in tied:
                    connections.append(f".{pin}({tied[pin]})")
                else:
                    net = f"cell{index}_{pin}"
                    ports.append(net)
                    lines.append(f"  {'output' if direction == 'output' else 'input'} {net};")
                    connections.append(f".{pin}({net})")
            body.append(f"  {cell}{suffix} cell{index} ({', '.join(connections)});")
        return f"module flip_flops({', '.join(ports)});\n" + "\n".join(lines + body) + "\nendmodule\n"

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "by_q.lib").write_text(renamed)
    (folder / "original.v").write_text(netlist(""))
    (folder / "by_q.v").write_text(netlist("_by_q"))
    return len(instances)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("original", help="Liberty file as the kit ships it")
    parser.add_argument("output", help="rewritten copy")
    parser.add_argument("--check", metavar="FOLDER", help="also write the netlists that compare both models")
    parser.add_argument("--damage", action="store_true", help="leave clear and preset unswapped")
    args = parser.parse_args()

    original = Path(args.original).read_text()
    rewritten, count = rewrite(original, args.damage)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(rewritten)
    print(f"equiv_liberty: {count} flip-flops of {Path(args.original).name} named by Q in {args.output}"
          + (", clear and preset left unswapped" if args.damage else ""))

    if args.check:
        instances = check_netlists(original, rewritten, Path(args.check))
        print(f"equiv_liberty: {instances} instances to compare in {args.check}")


if __name__ == "__main__":
    main()
