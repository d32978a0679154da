#!/usr/bin/env python3
# Four-state check after reset

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from kit_models import write_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/four_state_tb.sv"


def read_design(name):
    return json.loads((ROOT / name).read_text())


def rtl_files(design, rtl_folder):
    """The design's sources in the design file's order, taken from another folder if one is given."""
    files = []
    for pattern in design["files"]:
        for path in sorted(glob.glob(str(ROOT / pattern))):
            if path not in files:
                files.append(path)
    if rtl_folder:
        files = [str(Path(rtl_folder).resolve() / Path(path).name) for path in files]
    return files


def run(kind, files, work, seed, defines):
    """Run the bench on one view of the design and tell whether it passed."""
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / f"four_state_{kind}.log"
    command = [str(ROOT / "tools/simulate.sh"), "rtl" if kind == "rtl" else "netlist", "four_state_tb", *files, str(BENCH)]
    passed = False
    print(f"four_state_check: {kind}, {len(files) + 1} files", flush=True)
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env={**os.environ, "SEED": str(seed), "DEFINES": " ".join(defines)})
        for line in process.stdout:
            log.write(line)
            if line.startswith(("four_state", "FOUR-STATE", "simulate.sh")) or "rror" in line:
                print(f"  {line.rstrip()}", flush=True)
            if line.strip() == "FOUR-STATE PASS":
                passed = True
        status = process.wait()
    print(f"four_state_check: {kind} {'passed' if passed and status == 0 else 'FAILED'} "
          f"(simulator exit {status}), log in {log_path}", flush=True)
    return passed and status == 0


def damage(design, folder, kind):
    """Copy the RTL with the reset of desc_error taken out, or that of an FFT pass flag behind a clock gate."""
    target = Path(folder)
    target.mkdir(parents=True, exist_ok=True)
    for path in rtl_files(design, None):
        shutil.copy(path, target)
    if kind == "output":
        unit, register = target / "descriptor_unit.sv", "desc_error"
    else:
        unit, register = target / "fft_pipeline.sv", "pass_active"
    text, count = re.subn(rf"(if \(rst\) begin\s*\n\s*){register} <= 1'b0;", rf"\1{register} <= {register};",
                          unit.read_text(), count=1)
    if count != 1:
        sys.exit(f"four_state_check: found no reset of {register} to take out")
    unit.write_text(text)
    print(f"four_state_check: wrote {target} with {register} left out of the core reset")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no control output or clock gate enable unknown after reset.")
    parser.add_argument("--design", default="design.json", help="design file of the level, with its RTL defines")
    parser.add_argument("--netlist", help="also run a synthesized or final netlist")
    parser.add_argument("--rtl", metavar="FOLDER", help="take the RTL files from this folder")
    parser.add_argument("--work", default="build/checks/four_state", help="folder for models and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--damage", metavar="FOLDER", help="write a damaged copy of the RTL and stop")
    parser.add_argument("--kind", choices=["output", "gate"], default="output",
                        help="damage a control output's reset or a clock gate enable's")
    args = parser.parse_args()
    design = read_design(args.design)
    defines = design.get("defines", [])
    if args.damage:
        damage(design, args.damage, args.kind)
        return 0

    work = Path(args.work).resolve()
    macros = sorted(str(path) for path in (ROOT / "tb/macros").glob("*.sv"))
    results = {}

    # Run the RTL with the clock gate's unit model
    results["rtl"] = run("rtl", rtl_files(design, args.rtl) + macros + [str(ROOT / "tb/unit/cell_models.sv")], work / "rtl",
                         args.seed, defines)

    # Run the netlist from X with the kit's cell models
    if args.netlist:
        models = write_models(work / "netlist/models")
        results["netlist"] = run("netlist", models + macros + [str(Path(args.netlist).resolve())], work / "netlist", args.seed,
                                 defines)

    for kind, passed in results.items():
        print(f"{'pass' if passed else 'FAIL'}: {kind}")
    if all(results.values()):
        print(f"four_state_check: PASS ({', '.join(results)})")
        return 0
    print("four_state_check: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
