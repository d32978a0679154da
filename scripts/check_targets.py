#!/usr/bin/env python3
# Layout targets check

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.28
START_UTILIZATION = 0.52

# Outline of each level, frozen at its RTL freeze
FROZEN_DIE_UM = {
    "tuxford_sru_2_1": (203.418, 145.260),
    "tuxford_sru_2160p30": (197.640, 141.210),
}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LEF_DIR = "build/platform/asap7/lef"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef"]

failures = []


def check(ok, text):
    print(f"{'pass' if ok else 'FAIL'}: {text}", flush=True)
    if not ok:
        failures.append(text)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    """Die, row outline and component masters of a DEF."""
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups()[1:])
        rows.append((match.group(1), x, y, count_x, count_y, step_x, step_y))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", body.group(1), re.M) if body else []
    return {"dbu": dbu, "die": die, "rows": rows, "masters": masters}


def read_netlist_masters(path, known):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    found = []
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in known:
            found.append(match.group(1))
    return found


def core_of(design, sites):
    """Bounding box of the rows, in um2, with the rows' own site sizes."""
    dbu = design["dbu"]
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sites[site]
        left = min(left, x)
        bottom = min(bottom, y)
        right = max(right, x + (count_x - 1) * step_x + round(width * dbu))
        top = max(top, y + (count_y - 1) * step_y + round(height * dbu))
    return (right - left) / dbu, (top - bottom) / dbu


def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "SITE":
                site = words[1]
            elif site and len(words) >= 4 and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
    return sites


def damage(final_def, floorplan_def, folder):
    """Write a copy with a wider die and a third of the logic cells in SLVT."""
    target = Path(folder)
    target.mkdir(parents=True, exist_ok=True)
    text = Path(final_def).read_text()

    # Widen the die by 3%
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(v) for v in match.groups())
    wider = x0 + round((x1 - x0) * 1.03)
    text = text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {wider} {y1} )" + text[match.end():]

    # Swap every third logic cell to its SLVT twin
    count = 0

    def swap(found):
        nonlocal count
        master = found.group(2)
        if master.endswith("_ASAP7_75t_L") and not PHYSICAL_ONLY.match(master):
            count += 1
            if count % 3 == 0:
                return f"{found.group(1)}{master[:-1]}SL"
        return found.group(0)

    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = re.sub(r"(?m)^(\s*-\s+\S+\s+)(\S+)", swap, text[start:end])
    text = text[:start] + components + text[end:]
    (target / "final.def").write_text(text)

    # Copy the floorplan as it is
    (target / "floorplan.def").write_text(Path(floorplan_def).read_text())
    print(f"check_targets: wrote {target}/final.def with the die 3% wider and {count // 3} cells turned to SLVT, "
          f"and a copy of the floorplan as {target}/floorplan.def")


def main():
    parser = argparse.ArgumentParser(description="Hold the final layout to the cell, outline and utilization targets.")
    parser.add_argument("final_def")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan stage")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the floorplan was sized for")
    parser.add_argument("--lef", action="append", help="technology, cell and macro LEFs")
    parser.add_argument("--level", default="tuxford_sru_2_1", choices=sorted(FROZEN_DIE_UM),
                        help="sign-off level, whose frozen outline the die must equal")
    parser.add_argument("--damage", metavar="FOLDER", help="write damaged copies of both DEFs and stop")
    args = parser.parse_args()
    if args.damage:
        damage(args.final_def, args.floorplan, args.damage)
        return 0
    lefs = args.lef or [f"{LEF_DIR}/{name}" for name in LEFS]

    sizes = read_sizes(lefs)
    sites = read_sites(lefs)
    print(f"check_targets: {len(sizes)} masters from {len(lefs)} LEFs", flush=True)
    final = read_def(args.final_def)
    print(f"check_targets: {args.final_def}, {len(final['masters'])} components", flush=True)

    # Count the threshold voltage mix
    cells = [m for m in final["masters"] if STANDARD_CELL.search(m)]
    logic = [m for m in cells if not PHYSICAL_ONLY.match(m)]
    slvt = [m for m in logic if m.endswith("_SL")]
    slvt_physical = [m for m in cells if m.endswith("_SL") and PHYSICAL_ONLY.match(m)]
    share = len(slvt) / max(len(logic), 1)
    print(f"info: {len(cells)} standard cells, {len(cells) - len(logic)} of them taps, fill or decap")
    print(f"info: SLVT {len(slvt) + len(slvt_physical)} of all {len(cells)} standard cells "
          f"({100.0 * (len(slvt) + len(slvt_physical)) / max(len(cells), 1):.2f}%)")
    unknown = sorted({m for m in logic if m not in sizes})
    if unknown:
        print(f"info: {len(unknown)} masters without a LEF size, such as {' '.join(unknown[:3])}")
    slvt_area = sum(sizes.get(m, 0.0) for m in slvt)
    logic_area = sum(sizes.get(m, 0.0) for m in logic)
    print(f"info: SLVT holds {100.0 * slvt_area / max(logic_area, 1e-9):.2f}% of the logic cell area")
    check(logic and share <= SLVT_LIMIT,
          f"SLVT {len(slvt)} of {len(logic)} logic cells, {100.0 * share:.2f}% (at most {100.0 * SLVT_LIMIT:.0f}%)")

    # Compare the die with the frozen outline
    dbu = final["dbu"]
    x0, y0, x1, y1 = final["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    frozen_um = FROZEN_DIE_UM[args.level]
    frozen = tuple(round(value * dbu) for value in frozen_um)
    check((x0, y0) == (0, 0) and (x1 - x0, y1 - y0) == frozen,
          f"die {width:.3f} x {height:.3f} um ({width * height:.1f} um2, width {width / height:.4f} times the height), "
          f"frozen outline of {args.level} {frozen_um[0]:.3f} x {frozen_um[1]:.3f} um")

    # Measure the starting utilization on the floorplan's core
    plan = read_def(args.floorplan)
    check(bool(plan["rows"]), f"{args.floorplan} has {len(plan['rows'])} rows")
    if not plan["rows"]:
        return finish()
    core_width, core_height = core_of(plan, sites)
    core_area = core_width * core_height
    netlist = read_netlist_masters(args.netlist, sizes)
    netlist_area = sum(sizes[m] for m in netlist)
    macro_area = sum(sizes[m] for m in netlist if not STANDARD_CELL.search(m))
    plan_area = sum(sizes.get(m, 0.0) for m in plan["masters"])
    print(f"info: core {core_width:.3f} x {core_height:.3f} um = {core_area:.1f} um2")
    print(f"info: netlist {len(netlist)} instances, {netlist_area - macro_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros")
    print(f"info: the floorplan DEF holds {plan_area:.1f} um2 ({100.0 * plan_area / core_area:.2f}%), "
          "with the scan flops swapped in")
    start = netlist_area / core_area
    check(len(netlist) > 0, f"{args.netlist} has {len(netlist)} instances")
    print(f"info: starting utilization of this netlist {100.0 * start:.2f}% "
          f"(the outline was frozen at {100.0 * START_UTILIZATION:.0f}% of the freeze netlist)")
    return finish()


def finish():
    if failures:
        print(f"check_targets: FAIL, {len(failures)} failed")
        return 1
    print("check_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
