# Tuxford-SRU

Tuxford-SRU is the motion-compensated super-resolution upscaler of a 4K TV picture processor. For each 32x32 window of a 1080p luma frame it measures the motion between the previous and the current frame by phase correlation (three 32-point FFT pipelines, a normalized cross-power spectrum and a four-peak search refined to quarter pels), picks a vector for each central 8x8 block by SAD, and writes a 32x32 tile of the 2160p output. It takes window descriptors on a 64-bit valid/ready port and reads and writes frames over two 64-bit AXI4 masters in an 800 MHz fabric clock. The block is closed flat on ASAP7 with seven metal layers at 1,039.5 MHz: about 53,000 placed cells and nine SRAM macros.

![Routed layout, 203.3 x 145.3 um](doc/images/layout.png)

The picture is the routed layout of run 04 (``make eco`` draws it).

## Targets and results

Figures come from the whole sign-off run of run 04 (``runs/04_signoff_pass.rst``, layout of commit a2641ad), which ended in **SIGNOFF PASS**, and from the project's own checks on the same layout.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.962 ns, slack >= 0 | +50.5 ps | sign-off slack |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +9.4 ps | sign-off slack |
| Fabric clock, 35 ps setup uncertainty | 1.25 ns | met | sign-off slack |
| Scan shift mode at 100 MHz | met | +732 ps setup | sign-off slack |
| Port budgets | 430 ps descriptor, 500 ps AXI | held; port skew 11 ps | sign-off sdc, clocks |
| Window rate | at most 2,112 cycles | 2,111 cycles | bench workload run |
| SLVT share | at most 28% | 0.85% of logic cells | own targets check |
| Outline | width 1.4 x height | 203.42 x 145.26 um (1.4004) | own targets check |
| Starting utilization | 52% | 52.0% | own targets check |
| Static IR drop per rail | at most 3% | 2.44% VDD, 2.64% VSS | sign-off ir |
| M8, M9 and reserved M7 bands | no shape | none | own layer check |
| Clock-tree slew, every corner and mode | at most 60 ps | no pin over | own clock slew check |
| Cells | about 48,000 | 46,923 synthesized, 53,179 placed | synthesis, layout |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| Power at the workload | | 88.1 mW (63.8 mW in macros) | sign-off power |

The SRAM models have typical timing and power only, so figures that touch a macro are estimates. Global routing leaves one M6 edge of overflow over the read FIFO; detailed routing is clean.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM models, unit benches |
| `constraints/` | SDC for the functional and scan shift modes |
| `tech/` | the set-up script for the seven-layer platform |
| `flow/` | floorplan, power grid, scan, clock, routing and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, grid feed points |
| `runs/` | run table and run records |
| `tools/` | tool settings; `tools/README.rst` names the synthesis, layout, simulation and equivalence tools and which runs each step |

## Use

You need the installed `signoff` command (the project's sign-off), the tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator 5, KLayout's Python module and Python 3 with NumPy. Make `build` a link to a folder with a few GB free (for example under `/var/cache`).

The test command, which CI runs, is:

    make check

It runs the model's self-checks, the unit benches, the sign-off checks of the lock, the design description, the bench and its mutants, the layout through global placement with the floorplan check (and its failing damaged copy), the equivalence of the placed netlist with the RTL (and its failing damaged copy), and the early sign-off of the placed layout. Other targets:

| Target | Result |
|---|---|
| `make synth` | netlist and the cell count by unit |
| `make place`, `cts`, `grt`, `route`, `finish` | each layout stage, restarting from the stage that changed |
| `make eco` | repairs on the routed database, final DEF, netlist and GDS |
| `make signoff` | everything to GDS with the ECO, the whole sign-off, and the project's own checks with their damaged inputs |
| `make report` | slack, overflow, DRC, area and run time of each stage |

## Status

All units of the specification are built at full size with `PIPELINES` = 3 (46,923 cells at synthesis). The bench passes all twelve runs, coverage is 100% of lines and 98.3% of branches, and the mutant check catches 30 of 30 mutants overall and 17 of 20 in control logic (the three left are listed in `tb/README.rst`). The whole sign-off of run 04 passes in both modes at every corner, and so do the project's own checks (`make signoff` runs both).

**RTL freeze.** The RTL is frozen from commit a2641ad. The frozen netlist gives a die of 203.42 x 145.26 um (width 1.4004 times the height) at 52% starting utilization. A later RTL change needs a reason from a report, a review or a failing test.
