#!/usr/bin/env python3
"""Hand-off views of two releases compared file by file: the abstract must hold the same pins and obstructions.
With --grade the earlier release is another speed grade of the block, given by its abstract alone, and only the
abstract's pins, supply pins included, and its outline must be the same."""
import argparse
import re
import sys
from pathlib import Path

# Views that a metal-only change must leave as they were, in content if not in order
UNCHANGED = (".lef",)
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")


def lef_blocks(text):
    """Statements of a LEF, each PIN and OBS block as one item, sorted, so that the order of pins does not count."""
    blocks = []
    current = []
    closing = None
    for line in text.splitlines():
        words = line.split()
        if closing is None and words[:1] in (["PIN"], ["OBS"]):
            closing = "END" if words[0] == "OBS" else f"END {words[1]}"
            current = [line]
        elif closing is not None:
            current.append(line)
            if line.strip() == closing:
                blocks.append("\n".join(current))
                closing = None
        elif not line.startswith("#"):
            blocks.append(line)
    return sorted(blocks)


def lef_pins_and_outline(text):
    """PIN blocks by name, and the MACRO's own statements (class, size, origin, site) outside PIN and OBS."""
    pins = {}
    outline = []
    obstructions = []
    for block in lef_blocks(text):
        words = block.split()
        if words[:1] == ["PIN"]:
            pins[words[1]] = block
        elif words[:1] == ["OBS"]:
            obstructions.append(block)
        elif words[:1] in (["SIZE"], ["CLASS"], ["ORIGIN"], ["FOREIGN"], ["SYMMETRY"], ["SITE"], ["MACRO"]):
            outline.append(block.strip())
    return pins, sorted(outline), obstructions


def compare_grade(old_lef, new_folder):
    """Another grade's abstract against this one's: the same pins and outline, obstructions only listed."""
    new_lef = new_folder / "tuxford_sru.lef"
    for path in (old_lef, new_lef):
        if not path.is_file():
            print(f"FAIL: no abstract {path}")
            return 1
    old_pins, old_outline, old_obstructions = lef_pins_and_outline(old_lef.read_text())
    new_pins, new_outline, new_obstructions = lef_pins_and_outline(new_lef.read_text())
    failures = []
    if not new_pins or not new_outline:
        failures.append("the new abstract has no pins or no outline")
    if old_outline != new_outline:
        failures.append(f"outline differs: {old_outline} against {new_outline}")
    missing = sorted(set(old_pins) - set(new_pins))
    added = sorted(set(new_pins) - set(old_pins))
    changed = sorted(name for name in set(old_pins) & set(new_pins) if old_pins[name] != new_pins[name])
    if missing:
        failures.append(f"{len(missing)} pins missing: {' '.join(missing[:12])}")
    if added:
        failures.append(f"{len(added)} pins added: {' '.join(added[:12])}")
    if changed:
        failures.append(f"{len(changed)} pins with other shapes, layers or use: {' '.join(changed[:12])}")
    supply = [name for name in new_pins if "USE POWER" in new_pins[name] or "USE GROUND" in new_pins[name]]
    shapes = sum(new_pins[name].count("RECT") for name in supply)
    print(f"{'same' if not (missing or added or changed) else 'FAIL'}: {len(new_pins)} pins, {len(supply)} of them "
          f"supply pins with {shapes} shapes")
    print(f"{'same' if old_outline == new_outline else 'FAIL'}: outline {' '.join(new_outline)}")
    print(f"{'same' if old_obstructions == new_obstructions else 'differs'}: obstructions (not compared between grades)")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"compare_views: {len(failures)} failures against {old_lef}")
        return 1
    print(f"compare_views: the abstract's pins and outline equal {old_lef}")
    return 0


def sdc_without_references(text):
    """Constraint lines with the reference pins of the port budgets taken out, sorted, and the pins named."""
    pins = sorted(set(REFERENCE.findall(text)))
    lines = sorted(REFERENCE.sub("", line) for line in text.splitlines() if not line.startswith("#"))
    return lines, pins


def liberty_pins(text):
    """Timing text of each pin group of a Liberty file."""
    pins = {}
    current = None
    for line in text.splitlines():
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            current = match.group(1)
            pins[current] = []
        elif current:
            pins[current].append(line.strip())
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="views of the earlier release, or with --grade its abstract")
    parser.add_argument("new", help="views of this release")
    parser.add_argument("--grade", action="store_true", help="the earlier release is another speed grade")
    args = parser.parse_args()
    if args.grade:
        return compare_grade(Path(args.old), Path(args.new))
    old_folder, new_folder = Path(args.old), Path(args.new)

    names = sorted(path.name for path in new_folder.iterdir() if path.is_file() and not path.name.endswith(".done"))
    if not names:
        sys.exit(f"compare_views: no views in {new_folder}")
    failures = []
    for name in names:
        old_path, new_path = old_folder / name, new_folder / name
        if not old_path.is_file():
            failures.append(f"{name} has no counterpart in {old_folder}")
            print(f"FAIL: {name}: no earlier view")
            continue
        old_bytes, new_bytes = old_path.read_bytes(), new_path.read_bytes()
        if old_bytes == new_bytes:
            print(f"same: {name} ({len(new_bytes):,} bytes)")
            continue
        detail = ""
        if name.endswith(".lef") and lef_blocks(old_bytes.decode()) == lef_blocks(new_bytes.decode()):
            print(f"same: {name}, the same pins and obstructions in another order")
            continue
        if name.endswith(".sdc"):
            old_lines, old_pins = sdc_without_references(old_bytes.decode())
            new_lines, new_pins = sdc_without_references(new_bytes.decode())
            if old_lines == new_lines:
                print(f"differs: {name}, only in the registers that the port budgets count from: "
                      f"{', '.join(sorted(set(new_pins) - set(old_pins)))} in place of "
                      f"{', '.join(sorted(set(old_pins) - set(new_pins)))}" if old_pins != new_pins else
                      f"same: {name}, in another order")
                continue
        if name.endswith(".lib"):
            old_pins = liberty_pins(old_bytes.decode())
            new_pins = liberty_pins(new_bytes.decode())
            moved = sorted(pin for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin))
            detail = f", {len(moved)} of {len(new_pins)} pins with other figures: {' '.join(moved[:12])}"
        elif not name.endswith(".gds"):
            old_lines = old_bytes.decode(errors="replace").splitlines()
            new_lines = new_bytes.decode(errors="replace").splitlines()
            changed = sum(1 for a, b in zip(old_lines, new_lines) if a != b) + abs(len(old_lines) - len(new_lines))
            detail = f", {changed:,} of {len(new_lines):,} lines differ"
        if name.endswith(UNCHANGED):
            failures.append(f"{name} differs")
            print(f"FAIL: {name} differs{detail}")
        else:
            print(f"differs: {name} ({len(old_bytes):,} and {len(new_bytes):,} bytes){detail}")
    if failures:
        print(f"compare_views: {len(failures)} failures: {'; '.join(failures)}")
        return 1
    print(f"compare_views: {len(names)} views compared, the abstract unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
