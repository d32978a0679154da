# Tuxford-SRU

Tuxford-SRU is the motion-compensated super-resolution upscaler of a 4K TV picture processor. For each 32x32 window of a 1080p luma frame it measures the motion between the previous and the current frame by phase correlation (three 32-point FFT pipelines, a normalized cross-power spectrum and a four-peak search refined to quarter pels), picks a vector for each central 8x8 block by SAD, and writes a 32x32 tile of the 2160p output. It takes window descriptors on a 64-bit valid/ready port and reads and writes frames over two 64-bit AXI4 masters in an 800 MHz fabric clock. The block is closed flat on ASAP7 with seven metal layers at 1,039.5 MHz: about 54,000 placed cells and nine SRAM macros, delivered to the SoC top as a hard macro.

![Layout of release 1.2 (run 10): macros, cell density, reserved M7 bands, M7 straps, the refinement patch of release 1.1, the free spare gates and the spare gates in use](doc/images/layout_1_2.png)

The picture shows the final layout of release 1.2 (`make picture-1-2` draws it from the final DEF of run 10): the nine macros named by function, the density of the standard cells, the SoC's reserved M7 bands, the block's M7 power straps, the cells of release 1.1's refinement patch (magenta), the free spare gates (green) and the 17 spare gates that release 1.2 uses in cluster 3, at the south-east corner (orange). Release 1.1's picture is `doc/images/layout_1_1.png` and release 1.0's `doc/images/layout.png`.

## Release 1.2

Release 1.2 changes one thing: a write response that no burst awaits. In release 1.1 such a response advanced the write master's response pointer past the issued bursts, and the master then loaded no burst until a fabric reset, so with an OKAY response the output picture froze without an error. In release 1.2 a stray response is accepted, matched to no burst and flagged in `desc_error`, and the master goes on; during the drain after a reset it is dropped without a flag (`doc/interface.rst`, section Write responses).

The change is made in metal alone on the routed layout of release 1.1, as after a tape-out. `main` keeps the RTL, model, cases and benches of release 1.1, and the RTL and bench changes of release 1.2 are patches in `eco/1_2/` that `make copy-1.2` applies to a copy in `build/release-1.2/src/`. `make metal` checks the rebuilt release 1.1 DEF against its full SHA-256, finds the ten registers whose next state changes by comparing the two syntheses, connects 17 spare gates of cluster 3 and moves 15 load pins as `eco/1_2/connections.txt` lists them, proves the edited netlist equal to the patched RTL, routes the 44 touched nets on M2 to M4 in a scratch layout where every other net is held as special wiring, and splices their wiring back (run 10, `runs/10_metal_eco.rst`). No cell is added, removed, resized or moved, and of the masks only M1 to M4 and V1 to V3 change. `signoff/tuxford_sru_1_2.toml` signs it off with the same locked limits and a `[frozen]` table that holds the cells, the clock tree, the logic outside the changed registers and the layers M5 to M7 and V4 to V6 of release 1.1.

Release 1.2 is built from commit 2c02672 (run 11, `runs/11_release_1_2.rst`); the commits after it change only documents, run records and two comments in the layout scripts. From a clean clone of that commit with an empty build folder, `make signoff` rebuilt release 1.0 and release 1.1 (the release 1.1 DEF matched its full SHA-256), made the change in metal, wrote the views and ran the whole sign-off of `tuxford_sru_1_2`, which ended in **SIGNOFF PASS** (31 passed, the lock and the comparison with run 10's recorded figures among them; frozen figures 0, 0, 0, 0 and 44 nets rerouted). On the same build the sign-off with `--record` ended in SIGNOFF PASS (it wrote the same figures, so `runs/signoff.csv` did not change), and then the release run with `--release` ended in SIGNOFF PASS (31 passed, nothing left unrun). The project's own checks, the view checks, the views comparison with release 1.1, the proof test, the integration tables and the spare table passed in each of the three runs, and each failed on its damaged input. The final DEF of the clean build is the same, byte for byte, as that of run 10, the working build where the change was made. `doc/release.rst` gives the figures against release 1.1 and the open items.

Release 1.1 stays signable from `main`: `make signoff RELEASE=1.1` builds and signs it off with `signoff/tuxford_sru_1_1.toml` and its own checks (the generated tables in `doc/` describe release 1.2 and are not compared then); in run 11's clean build it ended in SIGNOFF PASS (30 passed).

## Release 1.1

Release 1.1 is built from commit 3c00a19 (run 09, `runs/09_release_1_1.rst`); the commits after it change only documents, run records and the picture's make target. It changes one thing: the quarter-pel refinement's thresholds, which leaned toward whole pixels in release 1.0. A study on the model's own correlation surfaces set them to one quarter pel where 7|A| >= B and two where 2|A| >= B (specification, section Refinement study). Over the study this lowers the mean error from 0.69 to 0.52 quarter pels, and 16 of the 21 workload windows now hold the true motion, against 13. The RTL, the model, the test cases and the benches of `main` are those of release 1.1.

The layout of release 1.1 is not placed and routed anew. `make start` rebuilds release 1.0 from its commit in `build/release-1.0/` and checks its final DEF against the SHA-256 in `eco/start.mk`. `make patch` then applies the change as a functional patch on that routed database: it finds the changed registers by comparing the two syntheses (the eight bits of the refinement's result register), proves the patch on the netlists, swaps the old cone (172 cells) for the new one (184 cells) with every other cell locked, adds 37 clusters of tied spare gates (1.02% of the logic area), repairs, and routes only the touched nets (run 08, `runs/08_refinement_patch.rst`). `signoff/tuxford_sru_1_1.toml` signs it off with the same locked limits and a `[frozen]` table that keeps ports, pins, outline, the clock tree, the placement and the logic of release 1.0 outside the refinement.

From a clean clone of commit 3c00a19 with an empty build folder, `make signoff` rebuilt release 1.0 (the same final DEF, byte for byte), the patch, the views and the tables, and the whole sign-off ended in **SIGNOFF PASS** (29 passed, the comparison with the figures recorded in run 08 among them). On the same build the sign-off with `--record` ended in SIGNOFF PASS (28 passed; it wrote the same figures, so `runs/signoff.csv` did not change), and then the release run with `--release`, which applies the release bars and compares the figures with the record, ended in SIGNOFF PASS (29 passed, nothing open). The project's own checks, the view checks, the integration tables and the spare table passed in each of the three runs, and each failed on its damaged input. The final DEF of the clean build is the same, byte for byte, as that of run 08. A repeat of the release run from a clean clone of the later commit eddc13d, with the lock check comparing the locked files, rebuilt the same DEF and passed with 30 checks. `doc/release.rst` lists what changed, the spare gates and what they cannot do, and the open items.

To rebuild release 1.0 itself, check out commit 75a1771 (or run `make start`, which needs the clone's full history) and run `make signoff` there.

## Release 1.0

Release 1.0 is built from commit 75a1771, and the commits after it change only documents, run records and the recorded figures. From a clean checkout with an empty build folder, `make signoff` rebuilt the block to GDS with its ECO and its hand-off views. The whole sign-off run with `--record` ended in **SIGNOFF PASS**, and so did the release run with `--release` on the same build (28 checks passed, the comparison with the recorded figures among them). The project's own checks and the view checks passed, and each failed on its damaged input. A repeat of the release run from a clean clone of a later commit, with the recorded figures committed, rebuilt the same layout byte for byte and passed again (run 07, `runs/07_release.rst`). `doc/release.rst` lists what the release contains and every known limitation.

## Targets and results

Figures of release 1.2 come from run 10 (the working build), and the clean build of run 11 gave the same final DEF and the same sign-off figures; release 1.1's from run 09 (the clean build of commit 3c00a19) and release 1.0's from run 07 (commit 75a1771).

| Target | Required | Release 1.2, run 10 | Release 1.1, run 09 | Release 1.0, run 07 | Source |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.962 ns, slack >= 0 | +35.9 ps | +35.9 ps | +36.1 ps | sign-off slack |
| Core clock, hold at FF, 10 ps uncertainty | slack >= 0 | +7.2 ps | +7.2 ps | +7.3 ps | sign-off slack |
| Fabric clock, 35 ps setup uncertainty | 1.25 ns, slack >= 0 | setup +379.7 ps, hold +10.1 ps | setup +379.7 ps, hold +10.1 ps | setup +379.9 ps, hold +10.1 ps | sign-off slack |
| Scan shift mode at 100 MHz | slack >= 0 | setup +784.6 ps, hold +7.2 ps | setup +784.6 ps, hold +7.2 ps | setup +784.6 ps, hold +7.3 ps | sign-off slack |
| Port budgets | 430 ps descriptor, 500 ps AXI | held (`axi_wr_bvalid` +429.1 ps through the new gates); port skew 10.7 ps | held; port skew 10.7 ps | held; port skew 10.8 ps | sign-off sdc, clocks; flow timer |
| Window rate | at most 2,112 cycles | 2,112 cycles | 2,112 cycles | 2,111 cycles | bench workload run |
| SLVT share | at most 28% | 2.23% of logic cells | 2.23% of logic cells | 2.28% of logic cells | own targets check |
| Outline, frozen at RTL freeze | 29,548 to 29,549 um2 | the same, kept by the frozen check | the same, kept by the frozen check | 203.418 x 145.260 um, 29,548.5 um2 | sign-off goals, own targets check |
| Static IR drop per rail | at most 3% | 2.96% (20.7 mV) VDD, 2.93% (20.5 mV) VSS | 2.96% (20.7 mV) VDD, 2.93% (20.5 mV) VSS | 2.96% (20.7 mV) VDD, 2.93% (20.5 mV) VSS | sign-off ir |
| M8, M9 and reserved M7 bands | no shape | none | none | none | own layer check, view check |
| Clock-tree slew, every corner and mode | at most 60 ps | 48.2 ps worst | 48.2 ps worst | 48.2 ps worst | own clock slew check |
| Cells | about 48,000 | 46,768 synthesized, 54,147 placed (17 of the 962 spares in use) | 46,715 synthesized, 54,147 placed (962 of them spares) | 46,923 synthesized, 53,174 placed | synthesis, layout |
| Frozen against the previous release | release 1.2: metal only | 0 cells added, removed, resized or moved; 44 nets rerouted; M5 to M7 and V4 to V6 unchanged | functional patch: 1,145 added, 172 removed | | sign-off frozen |
| Global-route overflow | none | not reported: the 44 nets were routed in a scratch layout with 0 violations | not reported: the patch's incremental route gives no figure; its detailed route ended with 0 violations | none | layout |
| DRC, LVS | clean | clean | clean | clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 100% of lines, 98.5% of branches | 100% of lines, 98.5% of branches | 100% of lines, 98.5% of branches | sign-off coverage |
| Mutants | 85% of all, 70% in control | 30 of 30 overall, 19 of 20 in control | 30 of 30 overall, 19 of 20 in control | 30 of 30 overall, 19 of 20 in control | sign-off mutants |
| Power at the workload | | 88.0 mW | 88.0 mW | 88.0 mW, 63.8 mW of it in the macros | sign-off power |

The SRAM models have typical timing and power only, so every figure that touches a macro is an estimate. The static drop passes with little margin, for the reason that the specification's Known limitations give.

## What is closed and what is open

Closed in release 1.2: the write master's halt after a stray write response, by the new rule and a change in metal alone (runs 10 and 11). Release 1.2 names the review findings of its plan with the tests and runs that cover them (`doc/design_review.rst`).

Closed in release 1.1: the refinement's lean toward whole pixels, by new thresholds chosen by the study (16 of 21 workload windows at the true motion, against 13), and the lack of spare gates (37 clusters). Release 1.1 also names the review findings of its plan with the tests that cover them (`doc/design_review.rst`).

Closed in release 1.0: the global-route overflow over the read FIFO (run 06), the W channel rate, the error flag's timing after a stray write response, a read FIFO filled by a slow core clock and test mode with the reset synchronizers (all in the bench), equivalence with the registers paired (run 05), the frozen outline, coverage in CI, and the hand-off views with their checks.

Open, each with its figure in the specification's Known limitations: the thin IR margin of 2.96% against 3%, one surviving control mutant that no port shows, early write responses that complete a window before its last beat is taken (release 1.2's rule counts presented last beats), the spare gates left near the write master (5 of 22 in cluster 3), the unverified reset-copy crossing, typical-only SRAM models, and what the equivalence and the views leave unchecked. The arithmetic's rounding bias and the refinement's residual error (0.24 quarter pel on the workload's texture, 0.52 over the study) are properties of the algorithm. Release 1.1 adds one: with no spare flip-flop, a later change in metal alone cannot add a register (`doc/release.rst`).

## Hand-off views

`make views` writes them under `build/views/` from the final layout of release 1.2, and `make check-views` compares them with that layout; `make views-compare` also writes release 1.1's views under `build/views-1.1/` and fails unless the abstract and the constraints are the same (`make signoff` runs all three). The integration notes (`doc/integration.rst`) are the guide for the SoC team.

| View | File | Size in run 09 |
|---|---|---|
| GDS | `tuxford_sru.gds` | 76.3 MB |
| Abstract | `tuxford_sru.lef` | 70 KB |
| Timing models | `tuxford_sru_SS.lib`, `_TT.lib`, `_FF.lib` | 0.88 to 0.89 MB each |
| Netlist | `tuxford_sru.v`, `tuxford_sru_physical.v` (with fill, taps and decaps) | 15.9 MB and 22.5 MB |
| Parasitics | `tuxford_sru_SS.spef`, `_TT.spef`, `_FF.spef` | 54.5 MB each |
| Constraints | `tuxford_sru_func.sdc`, `tuxford_sru_shift.sdc` | 173 KB each |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM models, unit benches |
| `constraints/` | SDC for the functional and scan shift modes |
| `tech/` | the set-up script for the seven-layer platform |
| `flow/` | floorplan, power grid, scan, clock, routing, ECO and view scripts |
| `scripts/` | the project's own checks, the picture and the integration tables |
| `signoff/` | sign-off configuration, locked limits, grid feed points |
| `runs/` | run table and run records |
| `tools/` | tool settings; `tools/README.rst` names the synthesis, layout, simulation and equivalence tools and which runs each step |

## Use

You need the installed `signoff` command (the project's sign-off), the tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and OpenSTA, Verilator 5, and Python 3 with NumPy and KLayout's Python module. Make `build` a link to a folder with a few GB free (for example under `/var/cache`).

The test command, which CI runs, is:

    make check

It runs the model's self-checks, the unit benches (those of `main` and the release 1.2 write master's bench and mutants in the patched copy), the sign-off checks of the lock, the design description, the bench, its mutants and its coverage on the RTL of release 1.2 (the patched copy; `make check-function RELEASE=1.1` runs them on the release 1.1 RTL of `main`, which CI no longer does), the layout through global placement with the floorplan check (and its failing damaged copy), the equivalence of the placed netlist with the RTL (and its failing damaged copy), and the early sign-off of the placed layout. It took 13 minutes in a fresh clone of commit 2c02672 with an empty HOME, with a sign-off build going on beside it on the same machine. Other targets:

| Target | Result |
|---|---|
| `make synth` | netlist and the cell count by unit |
| `make place`, `cts`, `grt`, `route`, `finish` | each layout stage, restarting from the stage that changed |
| `make eco` | repairs on the routed database of the flow, final DEF, netlist and GDS (the release 1.0 steps, on `main`'s RTL) |
| `make start`, `make patch` | release 1.0 rebuilt from its commit, then the release 1.1 patch and spares on it |
| `make copy-1.2`, `make synth-1.2` | the patched copy of the RTL and benches of release 1.2, and its synthesis |
| `make start-1.2`, `make diff-1.2`, `make metal-edit`, `make metal-proof`, `make metal-route`, `make metal` | release 1.2 in metal alone: the release 1.1 DEF checked against its hash, the changed registers, the spare connections, their proof, the scratch route and splice, and the final layout with its mask layer list |
| `make refine-study` | the refinement study's table |
| `make picture-1-1`, `make picture-1-2`, `make spare-table` | the pictures of the release 1.1 and 1.2 layouts, the spare gate table |
| `make views`, `make check-views`, `make views-compare` | hand-off views, their checks against the layout, and the comparison with release 1.1's |
| `make signoff` | release 1.0 rebuilt, the release 1.1 patch, the release 1.2 change in metal, the views, the whole sign-off of `tuxford_sru_1_2`, the project's own checks, the view checks, the comparison of the views and the proof's own test and the generated tables, each with its damaged inputs; `make signoff RELEASE=1.1` does the same for release 1.1 with `tuxford_sru_1_1` |
| `make signoff SIGNOFF_FLAGS=--record`, then `SIGNOFF_FLAGS=--release` | a release: the figures recorded in `runs/signoff.csv`, then the release bars |
| `make picture`, `make integration-tables` | the layout picture and the layout tables of the integration notes, from the final layout |
| `make report` | slack, overflow, DRC, area and run time of each stage |

## Status

All units of the specification are built at full size with `PIPELINES` = 3 (46,923 cells at synthesis in release 1.0). The bench passes all twelve runs. The RTL is frozen from commit a2641ad, and the outline with it: the die is fixed at 203.418 x 145.260 um, whatever the netlist. Three RTL changes have been made since then. Run 05 removed 36 register bits that the equivalence report showed no output reads. Release 1.1 changed the comparisons of `peak_refine` (46,715 cells at synthesis), and its layout is release 1.0's with a functional patch. Release 1.2 changes the write master's response rule in a patched copy (46,768 cells at synthesis), and its layout is release 1.1's with a change in metal alone.
