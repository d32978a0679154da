#!/usr/bin/env python3
# Seven-layer ASAP7 platform

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# Layers above M7 that the SoC drops, bottom up
REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_GDS = {"75", "80", "85", "90", "95"}
HIGHEST_METAL = 7

# Files that name the removed layers and are rewritten; the rest are linked
REWRITTEN = [
    "lef/asap7_tech_1x_201209.lef",
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
    "rcx_patterns.rules",
    "setRC.tcl",
    "openRoad/make_tracks.tcl",
]

# Left out because nothing here reads it and it names M8 and M9
SKIPPED = ["openlane"]

# Read by the flow and the sign-off as the kit ships it
UNCHANGED_DECKS = ["drc/asap7.lydrc"]

NAMES = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")


def say(text):
    print(f"platform: {text}", flush=True)


def lef_statements(text):
    """Split a LEF file into top-level statements, each a list of lines."""
    lines = text.splitlines(keepends=True)
    statements = []
    index = 0
    opener = re.compile(r"^(LAYER|VIA|VIARULE|SITE|MACRO)\s+(\S+)")
    while index < len(lines):
        match = opener.match(lines[index])
        if not match:
            statements.append((None, None, [lines[index]]))
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^END\s+\S+")
        block = [lines[index]]
        index += 1
        while index < len(lines):
            block.append(lines[index])
            if end.match(lines[index]):
                index += 1
                break
            index += 1
        statements.append((kind, name, block))
    return statements


def strip_lef(text):
    kept = []
    dropped = []
    layer_use = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
    for kind, name, block in lef_statements(text):
        if kind is None:
            kept.extend(block)
            continue
        uses = {m.group(1) for line in block for m in [layer_use.match(line)] if m}
        if (kind == "LAYER" and name in REMOVED) or uses & set(REMOVED):
            dropped.append(f"{kind} {name}")
            continue
        kept.extend(block)
    header = "# Seven-layer copy of the ASAP7 technology LEF, written by tech/make_platform.py\n"
    return header + "".join(kept), dropped


def strip_rcx(text):
    """Drop every table that couples to a metal above M7."""
    lines = text.splitlines(keepends=True)
    out = []
    index = 0
    dropped = 0
    section = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$")
    table = re.compile(r"^Metal (\d+) (.*\S)\s*$")
    while index < len(lines):
        line = lines[index]
        if line.startswith("LayerCount"):
            out.append(f"LayerCount {HIGHEST_METAL}\n")
            index += 1
            continue
        head = section.match(line)
        sub = table.match(line)
        if head:
            metal, kind = int(head.group(1)), head.group(2)
            if metal > HIGHEST_METAL:
                dropped += 1
                index += 1
                while index < len(lines) and not lines[index].startswith(("Metal ", "END DensityModel")):
                    index += 1
                continue
            if metal == HIGHEST_METAL and kind == "OVERUNDER":
                index += 1
                while index < len(lines) and not lines[index].startswith(("Metal ", "END DensityModel")):
                    index += 1
                continue
            if metal == HIGHEST_METAL and kind in ("UNDER", "DIAGUNDER"):
                # The top metal has nothing above it, as the kit writes its own top layer
                out.append(line)
                out.append("WIDTH Table 0 entries: \n")
                out.append("\n")
                index += 1
                while index < len(lines) and lines[index].strip() and not lines[index].startswith("Metal "):
                    index += 1
                continue
            out.append(line)
            index += 1
            continue
        if sub:
            numbers = [int(n) for n in re.findall(r"\b(?:OVER|UNDER|DIAGUNDER|RESOVER)\s+(\d+)", line)]
            if int(sub.group(1)) > HIGHEST_METAL or any(n > HIGHEST_METAL for n in numbers):
                dropped += 1
                index += 1
                while index < len(lines) and not lines[index].startswith("END DIST"):
                    index += 1
                index += 1
                while index < len(lines) and not lines[index].strip():
                    index += 1
                continue
        out.append(line)
        index += 1
    return "".join(out), dropped


def strip_lyt(text):
    def keep_entry(entry):
        name = entry.strip("'").split(":")[0].strip().split(".")[0]
        return name not in REMOVED

    def layer_map(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        return "layer_map(" + ";".join(e for e in entries if keep_entry(e)) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", layer_map, text)
    lines = [
        line for line in text.splitlines(keepends=True)
        if not (("<connection>" in line or "<symbols>" in line) and NAMES.search(line))
    ]
    return "".join(lines)


def strip_lyp(text):
    blocks = re.split(r"(?<=</properties>\n)", text)
    kept = []
    for block in blocks:
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", block)
        if "<properties>" in block and source and source.group(1) in REMOVED_GDS:
            # keep whatever precedes the block, such as the file header
            kept.append(block[: block.index("<properties>")])
            continue
        kept.append(block)
    return "".join(kept)


def strip_lines(text, header):
    kept = [line for line in text.splitlines(keepends=True) if not NAMES.search(line)]
    return header + "".join(kept)


def link_tree(kit, out, relative):
    """Mirror a kit folder as links, going down only where a file is rewritten."""
    (out / relative).mkdir(parents=True, exist_ok=True)
    for entry in sorted((kit / relative).iterdir()):
        name = entry.relative_to(kit)
        if str(name) in SKIPPED or str(name) in REWRITTEN:
            continue
        if entry.is_dir() and any(r.startswith(f"{name}/") for r in REWRITTEN):
            link_tree(kit, out, name)
        else:
            (out / name).symlink_to(entry)


def check_clean(path):
    text = path.read_text()
    if path.suffix == ".rules":
        bad = re.findall(rf"^Metal ({'|'.join(str(n) for n in range(HIGHEST_METAL + 1, 11))}) ", text, re.M)
        bad += re.findall(r"(?:OVER|UNDER)\s+(?:8|9|10)\b", text)
        if bad:
            sys.exit(f"platform: {path} still has tables above M{HIGHEST_METAL}")
        return
    if path.suffix == ".lyp":
        found = [s for s in re.findall(r"<source>(\d+)/", text) if s in REMOVED_GDS]
    else:
        found = NAMES.findall(text)
    if found:
        sys.exit(f"platform: {path} still names {sorted(set(found))}")


def main():
    parser = argparse.ArgumentParser(description="Write the seven-layer ASAP7 platform.")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    kit = args.kit.resolve()
    out = args.out

    # Start from an empty folder
    if out.is_symlink() or out.is_file():
        out.unlink()
    elif out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    say(f"linking {kit} into {out}")
    link_tree(kit, out, Path("."))

    # Technology LEF
    lef, dropped = strip_lef((kit / REWRITTEN[0]).read_text())
    (out / REWRITTEN[0]).write_text(lef)
    say(f"technology LEF without {', '.join(dropped)}")

    # KLayout technology and layer properties
    (out / REWRITTEN[1]).write_text(strip_lyt((kit / REWRITTEN[1]).read_text()))
    (out / REWRITTEN[2]).write_text(strip_lyp((kit / REWRITTEN[2]).read_text()))
    say("KLayout layer map, connections and layer properties without V7 to V9, M8 and M9")

    # Extraction tables
    rules, count = strip_rcx((kit / REWRITTEN[3]).read_text())
    (out / REWRITTEN[3]).write_text(rules)
    say(f"extraction rules with {HIGHEST_METAL} metals, {count} tables above M{HIGHEST_METAL} dropped")

    # Wire values and tracks
    stamp = "# Seven-layer copy written by tech/make_platform.py\n"
    for name in REWRITTEN[4:]:
        (out / name).write_text(strip_lines((kit / name).read_text(), stamp))
    say("setRC.tcl and make_tracks.tcl without V7, V8, M8, M9 and Pad")

    # Confirm that nothing rewritten still names a removed layer
    for name in REWRITTEN:
        check_clean(out / name)
    for name in UNCHANGED_DECKS:
        if not (out / name).exists():
            sys.exit(f"platform: {name} is missing")
    say("done")


if __name__ == "__main__":
    main()
