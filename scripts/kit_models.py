# Kit cell models for netlist simulation

import os
import re
from pathlib import Path

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVORS = ["L", "SL"]


def write_models(folder):
    """Write run-time copies of the kit's cell models for each flavor that the netlists use."""
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    target = Path(folder)
    target.mkdir(parents=True, exist_ok=True)
    written = []
    for flavor in FLAVORS:
        for name in KIT_FILES:
            text = (source / name).read_text()
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")

            # Give every register and latch output 10 ps. With no delays at all, a register behind a
            # clock gate or a clock tree takes its edge some delta cycles late and could see the new
            # value of the register before it.
            if name.startswith("asap7sc7p5t_SEQ"):
                text = re.sub(r"\bbuf \((QN?),", r"buf #0.01 (\1,", text)
            if name == "empty.v":
                text = "`timescale 1ns/10ps\n" + text
            path = target / f"{flavor}_{name}"
            path.write_text(text)
            written.append(str(path))
    return written
