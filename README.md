# Tuxford-SRU

Tuxford-SRU is the motion-compensated super-resolution upscaler of a 4K TV picture processor. For each 32x32 window of a 1080p luma frame it measures the motion between the previous and the current frame by phase correlation (32-point FFTs, a normalized cross-power spectrum and a four-peak search refined to quarter pels), picks a vector for each central 8x8 block by SAD, and writes a 32x32 tile of the 2160p output. It takes window descriptors on a 64-bit valid/ready port and reads and writes frames over two 64-bit AXI4 masters in an 800 MHz fabric clock. The block is laid out flat on ASAP7 with seven metal layers and nine SRAM macros, and is delivered to the SoC top as a hard macro.

One RTL builds two products, with the same ports and the same results, bit for bit:

- Release 2.1 (`tuxford_sru_2_1`) is the 1080p60 product. Three FFT pipelines at a 1,188 MHz `core_clk` take one window every 2,112 cycles, in a die of 203.418 x 145.260 um with about 55,000 placed cells. It is released.
- Release 3.0 (`tuxford_sru_2160p30`) is the lower-cost derivative for SoCs that upscale 1080p30 to 2160p30. Two FFT pipelines at 1,039.5 MHz take one window every 4,224 cycles, in a smaller die of 197.640 x 141.210 um with about 47,000 placed cells. It is released at commit 4bed9fd, signed off from a clean clone of that commit (run 27).

<img src="doc/images/layout_3_0.png" width="480" alt="Layout of release 3.0 (run 25): macros, cell density, reserved M7 bands, M7 straps, spare gates and the macro clock gates">

The picture shows the final layout of release 3.0 (run 25, drawn by `make picture LEVEL=2160p30`): transpose RAM 0, the spectrum RAM and transpose RAM 1 in the north row, the row of the four tile RAMs with the two FIFOs' register files in its middle, the density of the standard cells, the SoC's reserved M7 bands, the block's M7 power straps, the spare gate clusters (green) and the eleven macro clock gates with their buffers (red). Pipeline 0 fills the dense column between transpose RAM 0 and the spectrum RAM. Release 2.1's picture is `doc/images/layout_2_1.png` (run 18, layout G), drawn by `make picture` on its commit, and those of the older releases are `layout_2_0.png`, `layout_1_2.png`, `layout_1_1.png` and `layout.png` (release 1.0).

## Targets and results

Release 3.0's figures come from run 26, the whole sign-off in the working build of the layout that run 25 built on commit 5724d8b (`runs/25_closure_2160p30.rst`), and from run 25 where the table says so. Release 2.1's come from run 19 (the working build; run 20 rebuilt it from a clean checkout of commit 9466c09). The figures of the older releases are in section Older releases.

| Target | Required | Release 3.0, run 26 | Release 2.1, run 19 | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.962 ns (3.0) or 0.8417 ns (2.1), slack >= 0 | +58.9 ps at 0.962 ns (`core_clk` paths +59.5 ps) | +29.7 ps at 0.8417 ns (`core_clk` paths +41.4 ps) | sign-off slack |
| Core clock, hold at FF, 10 ps uncertainty | slack >= 0 | +9.6 ps | +8.4 ps | sign-off slack |
| Fabric clock, 35 ps setup uncertainty | 1.25 ns, slack >= 0 | setup +161.6 ps, hold +10.2 ps | setup +324.3 ps, hold +10.1 ps | sign-off slack |
| Scan shift mode at 100 MHz | slack >= 0 | setup +726.2 ps, hold +9.6 ps | setup +674.6 ps, hold +8.4 ps | sign-off slack |
| Port budgets | 430 ps descriptor, 500 ps AXI | held; `core_rst_n` to `desc_ready` +58.9 ps, `fabric_rst_n` to the AXI handshakes +268.7 ps; port skew 10.1 ps core, 10.9 ps fabric | held; `core_rst_n` to `desc_ready` +29.7 ps, `fabric_rst_n` to the AXI handshakes +336.2 ps; port skew 12.6 ps | sign-off sdc, clocks; flow timer |
| Window rate | at most 4,224 cycles (3.0) or 2,112 cycles (2.1) | 4,224 cycles (also at 600 ns of read latency) | 2,112 cycles (also at 600 ns of read latency) | bench workload run |
| SLVT share | at most 28% | 3.68% of logic cells (1,724 of 46,843) | 7.05% of logic cells | own targets check |
| Outline, frozen at RTL freeze | 27,908.0 to 27,909.5 um2 (3.0) or 29,548 to 29,549 um2 (2.1) | 197.640 x 141.210 um, 27,908.7 um2; release 1.2's pins in their order on each edge, at other positions | 203.418 x 145.260 um, 29,548.5 um2; pins equal release 1.2's | sign-off goals, own targets check |
| Static IR drop per rail | at most 3% | 1.85% (13.0 mV) VDD, 1.84% (12.8 mV) VSS | 1.89% (13.3 mV) VDD, 1.84% (12.9 mV) VSS | sign-off ir |
| M8, M9 and reserved M7 bands | no shape | none | none | own layer check, view check |
| Clock-tree slew, every corner and mode | at most 60 ps | 53.5 ps worst | 58.1 ps worst | own clock slew check |
| Cells | about 42,000 (3.0) or about 48,000 (2.1) | 40,894 synthesized, 46,843 placed | 48,765 synthesized, 54,974 placed (962 spare cells in 37 clusters, none in use) | synthesis, layout |
| Global-route overflow | none | none on any layer (run 25) | one gcell edge one track over its adjusted capacity, with free tracks (Known limitations) | layout |
| DRC, LVS | clean | clean | clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.9% of lines, 98.2% of branches | 100% of lines, 98.5% of branches | sign-off coverage |
| Mutants | 85% of all, 70% in control | 30 of 30 overall (2 more proved equivalent), 20 of 20 in control | 30 of 30 overall, 19 of 20 in control | sign-off mutants |
| Power at the workload | at most 86.0 mW (2.1), no goal (3.0) | 54.7 mW, 39.0 mW of it in the macros | 70.5 mW, 43.0 mW of it in the macros | sign-off power |

The SRAM models have typical timing and power only, so every figure that touches a macro is an estimate. The power check adds the specification's allowance of each macro (33.0 mW in all) to its Liberty power, so the macro figures are conservative. The drop leaves 1.15 points to the limit in release 3.0 and 1.1 points in release 2.1, against 0.36 in release 2.0.

## What is closed and what is open

Closed in release 3.0, in the working build (runs 21 to 26): the two-pipeline RTL with its unit benches and mutants, the bench's twelve runs at 4,224 cycles a window, the floorplan with the north row (findings 33 and 36 of the design review), the outline locked as the goal on `die_area_um2`, the grid's via stacks beside transpose RAM 0 and the global-route overflow at that macro's pin edge (run 25), and the whole sign-off of run 25's layout. Run 26 passed all 28 checks with the record open, because `runs/signoff.csv` had no row of the derivative, and then the sign-off with `--record` on the same layout wrote that row and ended in **SIGNOFF PASS** (28 passed). The project's own checks, the hand-off views, their checks and the integration tables of run 25's layout passed, and each check failed on its damaged input. The review of release 3.0's first pass found the items 37 to 44, and `doc/design_review.rst` gives the fix of each and the test or run that covers it.

Closed in release 3.0 by the release run (run 27): from a clean clone of commit 4bed9fd with an empty build folder, one `make signoff` built and signed off both levels with their views, own checks and view checks and ran the unit mutants (**SIGNOFF PASS**, 29 passed, for each level), the derivative's sign-off with `--record` left `runs/signoff.csv` unchanged (SIGNOFF PASS, 28 passed), the release run with `--release` ended in **SIGNOFF PASS** (29 passed, nothing open), and `make signoff RELEASE=2.1` in the same checkout rebuilt release 2.1's DEF and ended in SIGNOFF PASS. The final DEF of the derivative is the working build's, byte for byte (SHA-256 22ab7b86a37ad3a60197134174749ec095536d0135800118318021a1c59a67ae, held in `release.mk`), and global route ended with no overflow there too.

Open in release 3.0: the place of the resets between a window's two passes and every access of the spectrum RAM are checked by monitors bound into the bench in `make check` (`check-bench-reset`, with damaged copies that fail), not by the sign-off's runs, whose bench may not look inside the block, and a spectrum mixed inside pipeline 0 with the passes on time is still not seen. The causes of the higher SLVT share (1.00% in run 23, 3.68% in run 26) and of the lower `fabric_clk` setup margin (+326.7 ps in run 23, +161.6 ps in run 26) were not analysed. The cross-power unit is split across pipeline 0's column, and the floorplan stays near the edge of M6's capacity over the macros (run 25). The rate margin is 0.53%, and the read latency of about 1.9 us that keeps the rate is derived, while the bench simulated 600 ns. `doc/release.rst` lists these with the limitations of release 2.1 that the derivative shares.

Closed in release 2.1: the power of the 1,188 MHz grade, 70.5 mW against the goal of 86.0 mW (run 19), with every other target of the grade held and the drop down from 2.64% to 1.89%; the three unit mutants of release 2.0 that survived unproven; the equivalence proof, which pairs every register again; the swapped power row of this README; and the review findings 27 to 31 of its plan, each with the test or run that covers it (`doc/design_review.rst`). In release 2.0 the four-state check's failing test read none of its damaged files, because they were named by a path relative to the project that the simulator, running in its work folder, did not resolve; it passed on that read error, and now fails for its reason.

Open in release 2.1, each with its figure in the specification's Known limitations: one gcell edge of global route one track over its adjusted capacity at the write FIFO's south corner, the clock slew of 58.1 ps at SS against 60 ps at a transpose RAM's clock gate, three unit mutants that rest on narrow proofs or on a trace comparison in reset and one write-master mutant proved only with `scan_en` at 0, the one surviving control mutant that no port shows, the unregistered slot select into the fusion, the reset path to `desc_ready` that meets only from the tree on, early write responses that complete a window before its last beat is taken, no spare flip-flop, the unverified reset-copy crossing, typical-only SRAM models, and what the equivalence and the views leave unchecked. The arithmetic's rounding bias and the refinement's residual error are properties of the algorithm.

Closed in release 2.0: the 1,188 MHz grade in the outline and pins of release 1.2. Closed in release 1.2: the write master's halt after a stray write response. Closed in release 1.1: the refinement's lean toward whole pixels and the lack of spare gates. Closed in release 1.0: the global-route overflow over the read FIFO, the W channel rate, the error flag's timing, the read FIFO under a slow core clock, test mode with the reset synchronizers, equivalence with the registers paired, the frozen outline, coverage in CI and the hand-off views.

## Release 3.0, the 2160p30 derivative

Release 3.0 has two FFT pipelines (`SRU_PIPELINES` = 2): pipeline 0 transforms the previous tile and then the current tile of each window, a spectrum RAM holds the previous tile's spectrum until the current tile's leaves, and pipeline 1 is the inverse. It takes one window every 4,224 cycles of a 1,039.5 MHz `core_clk` (0.962 ns), 246,094 windows/s against the 244,800 that 1080p30 needs, and each window's results are release 2.1's, bit for bit. Every other target of the requirements holds, in a new outline of its own. `signoff/tuxford_sru_2160p30.toml` signs it off with the locked limits `signoff/tuxford_sru_2160p30.limits.toml` and its design file `design_2160p30.json`, and `make LEVEL=2160p30 <target>` builds it in `build/2160p30/`. The specification's section Two-pipeline derivative (release 3.0) gives the schedule, the spectrum RAM, the size and the outline.

`main` is the source of both products. Its three-pipeline RTL synthesizes to release 2.1's netlist, byte for byte, the landing checks prove that netlist equal to release 2.1's RTL, and main's `make LEVEL=2_1 eco` gives release 2.1's final DEF again (SHA-256 b4dc9a98..., run 24). Release 2.1 itself is rebuilt and signed off from its release commit: in run 24, `make signoff RELEASE=2.1` matched its DEF and ended in SIGNOFF PASS, 28 passed (section Older releases).

RTL freeze. The derivative's RTL is frozen after its first full pass (run 23), with the outline derived from its first synthesis (run 21, 40,894 cells): die 197.640 x 141.210 um (27,908.7 um2, width 1.3996 times the height), core 193.320 x 136.890 um (3,580 sites by 507 rows, 26,463.6 um2), starting utilization 52.0% of the freeze netlist. The locked limits hold the outline as the goal on `die_area_um2`, 27,908.0 to 27,909.5 um2. A later RTL change needs a reason from a report, a review or a failing test.

Closure. The first full pass (run 23) passed 28 checks of the sign-off, but its grid had dropped the via stacks of a VSS M5 strap on 158 rails west of transpose RAM 0, and its global route ended with 5 gcell edges over their adjusted capacity on M6 at that macro's pin edge. Run 25 fixed both. The macro placement steps a macro east until no M5 strap pair straddles its grid halo's edge, which moves transpose RAM 0 by 0.362 um and leaves every one of the 11,745 crossings with its via stack (release 2.1's grid DEF is unchanged, byte for byte). A placement region holds pipeline 0 with the spectrum buffer and the spectrum RAM's wrapper in the column between transpose RAM 0 and the spectrum RAM, whose pins both face it. The clock-tree step releases the column, because the tree's buffers and the later repairs join no group and would be kept out of it. Global route then ends with no overflow on any layer. Run 26 signed off that layout in the working build, with SIGNOFF PASS once its record was taken, and its figures are in section Targets and results. Release 3.0 is commit 4bed9fd. The release run from a clean clone of it (run 27, `runs/27_release_3_0.rst`) signed off both levels and the derivative with `--record` and `--release`, each with SIGNOFF PASS, and rebuilt the working build's final DEFs byte for byte. The commits after it change only documents, run records and `release.mk`, which holds its commit and the SHA-256 of its final DEF, so that `make release-layout RELEASE=3.0` and `make signoff RELEASE=3.0` rebuild and sign it off from its commit. On the commit that added them, `make signoff RELEASE=3.0` rebuilt release 3.0 in a worktree of commit 4bed9fd, matched its final DEF and ended in SIGNOFF PASS (28 passed; the lock check is not applicable inside a worktree in the build folder), with its own checks, view checks and unit mutants passing, in 27 minutes (run 27).

## Release 2.1

Release 2.1 is release 2.0 at lower power: the same function, `core_clk` at 0.8417 ns, the same outline, signal and supply pins and feed points, every limit of the 1,188 MHz grade held, and 70.5 mW at the workload against release 2.0's 96.1 mW, under the goal of 86.0 mW. `signoff/tuxford_sru_2_1.toml` signs it off with the locked limits of the grade (`signoff/tuxford_sru_1188.limits.toml`) and the locked power goal (`signoff/tuxford_sru_2_1.limits.toml`). It is a new layout built from RTL.

What changed and why (`doc/release.rst` has the details):

- The power study. The sign-off's power check of release 2.0's final layout, rebuilt from its commit (run 17, `runs/17_power_study.rst`, `make power-study`), put 33.1 of the 96.1 mW in the eleven macro clock pins, which the macros' Liberty charges on every edge whatever the enable, while the access enables were set in 6 to 57% of the cycles. Gating them was estimated to save 24.4 mW. Leakage is 1.3% of the power and 93% of it the macros', so no cell changed its threshold class.
- The macro clocks. Each RAM wrapper drives each macro clock pin through the clock gate wrapper, enabled by the access enable of that port (the chip enable of a single-port RAM, the write and the read enable of a two-clock RAM, each in its own clock). Each RAM's read register takes the macro output only in the cycle after an access, behind a gate of its own, and the unit benches check that every unit takes a read result exactly then. Measured on the sign-off's instance power (run 18), the gating saves 24.5 mW at the macros and their gates.
- The registers. The descriptor unit's held beat and the AXI masters' burst records, which the study found holding their data, are clock-gated. The multiplier stages of the FFT hold only the register bits that reach the product, so the equivalence proof pairs every register again.
- The clock tree. The clock scripts find each macro clock pin through its gate, hang the gate above the nearest register leaf and raise it while its macro is clocked 10 ps or more after the registers at SS, or give it a buffer of its own where a raise would leave too much slew. Each gate drives release 2.0's `BUFx12f` at the pin (findings 27, 28 and 30). The gates of the tile RAMs' read registers, which launch the slot select, are hung the same way (finding 31).
- The floorplan. Global route overflowed at the register files' pin edges in the first layouts, so global placement keeps out of the pockets above them and a wider band in front of their pins, and the tile fetch and the read FIFO's read registers are held in front of the read FIFO's pin edge, where release 2.0's placement had them (run 18, `runs/18_layout.rst`).
- The review of release 2.0. The README's power row had the release 2.0 and 1.2 columns swapped, three unit mutants survived unproven (each is now killed or proved, and `make signoff` runs `make check-unit-mutants`), and the equivalence proof had to let the registers settle.

The layouts of run 18 and the sign-off of run 19 (`runs/19_signoff.rst`) built it in the working build. Since release 3.0 began, `main` builds release 2.1's three-pipeline configuration as its level `tuxford_sru_2_1` (`make LEVEL=2_1`), and release 2.1 itself is rebuilt from its commit (section Older releases).

Release 2.1 is built from commit 9466c09 (run 20, `runs/20_release_2_1.rst`); the commits after it change only documents and run records. From a clean clone of that commit with an empty build folder, `make signoff` built the block to GDS with its ECO and its views and ran the whole sign-off of `tuxford_sru_2_1`, which ended in **SIGNOFF PASS** (29 passed, the lock and the comparison with run 19's recorded figures among them) in 35 minutes, with the same final DEF as run 19, byte for byte. On the same build the sign-off with `--record` ended in SIGNOFF PASS (28 passed; it wrote the same figures, so `runs/signoff.csv` did not change), and then the release run with `--release` ended in SIGNOFF PASS (29 passed, nothing left unrun). The project's own checks, the view checks, the unit mutants, the comparison with release 1.2's abstract, the integration tables and the spare table passed in each of the three runs, and each failed on its damaged inputs. In the same checkout, `make signoff RELEASE=2.0` rebuilt release 2.0 from commit c3fef61 (its DEF matched its hash) and signed it off: SIGNOFF PASS, 28 passed.

## Older releases

Each older release is rebuilt and signed off from its own release commit, in a git worktree under the build folder, by that commit's own make and configuration. The clone must have its full history.

| Release | Commit | Rebuild and check against the final DEF's SHA-256 | Sign-off |
|---|---|---|---|
| 2.1, 1,188 MHz at lower power | 9466c09 | `make release-layout RELEASE=2.1` (b4dc9a98...) | `make signoff RELEASE=2.1` |
| 2.0, 1,188 MHz | c3fef61 | `make release-layout RELEASE=2.0` (de617402...) | `make signoff RELEASE=2.0` |
| 1.2, 1,039.5 MHz, write-master recovery in metal | 2c02672 | `make release-layout RELEASE=1.2` (6117a17b...) | `make signoff RELEASE=1.2`, which also checks the committed abstract `views/release_1_2/` against the rebuild |
| 1.1, refinement thresholds by functional patch | 3c00a19 | `make release-layout RELEASE=1.1` (27e5bdb9...) | `make signoff RELEASE=1.1` |
| 1.0 | 75a1771 | `make release-layout RELEASE=1.0` (504ced27...) | `make signoff RELEASE=1.0` |

`SIGNOFF_FLAGS` passes through to the release's own `make signoff`. In run 20, `make signoff RELEASE=2.0` rebuilt release 2.0 from commit c3fef61 (its final DEF matched its SHA-256) and signed it off with SIGNOFF PASS, 28 passed; in run 17, `make power-study` rebuilt it too.

Figures of release 2.0 come from run 15 (run 16 rebuilt it). Figures of release 1.2 come from run 10 (the working build), and the clean build of run 11 gave the same final DEF and the same sign-off figures; release 1.1's from run 09 (the clean build of commit 3c00a19) and release 1.0's from run 07 (commit 75a1771).

| Target | Required | Release 2.0, run 15 | Release 1.2, run 10 | Release 1.1, run 09 | Release 1.0, run 07 | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.8417 ns (2.0) or 0.962 ns (1.x), slack >= 0 | +18.4 ps at 0.8417 ns | +35.9 ps | +35.9 ps | +36.1 ps | sign-off slack |
| Core clock, hold at FF, 10 ps uncertainty | slack >= 0 | +8.3 ps | +7.2 ps | +7.2 ps | +7.3 ps | sign-off slack |
| Fabric clock, 35 ps setup uncertainty | 1.25 ns, slack >= 0 | setup +320.3 ps, hold +10.6 ps | setup +379.7 ps, hold +10.1 ps | setup +379.7 ps, hold +10.1 ps | setup +379.9 ps, hold +10.1 ps | sign-off slack |
| Scan shift mode at 100 MHz | slack >= 0 | setup +662.5 ps, hold +8.3 ps | setup +784.6 ps, hold +7.2 ps | setup +784.6 ps, hold +7.2 ps | setup +784.6 ps, hold +7.3 ps | sign-off slack |
| Port budgets | 430 ps descriptor, 500 ps AXI | held; `core_rst_n` to `desc_ready` +45.4 ps, `fabric_rst_n` to the AXI handshakes +348.6 ps; port skew 8.9 ps | held (`axi_wr_bvalid` +429.1 ps through the new gates); port skew 10.7 ps | held; port skew 10.7 ps | held; port skew 10.8 ps | sign-off sdc, clocks; flow timer |
| Window rate | at most 2,112 cycles | 2,112 cycles (also at 600 ns of read latency) | 2,112 cycles | 2,112 cycles | 2,111 cycles | bench workload run |
| SLVT share | at most 28% | 4.41% of logic cells | 2.23% of logic cells | 2.23% of logic cells | 2.28% of logic cells | own targets check |
| Outline, frozen at RTL freeze | 29,548 to 29,549 um2 | 203.418 x 145.260 um, 29,548.5 um2; pins equal release 1.2's | the same, kept by the frozen check | the same, kept by the frozen check | 203.418 x 145.260 um, 29,548.5 um2 | sign-off goals, own targets check |
| Static IR drop per rail | at most 3% | 2.64% (18.5 mV) VDD, 2.60% (18.2 mV) VSS | 2.96% (20.7 mV) VDD, 2.93% (20.5 mV) VSS | 2.96% (20.7 mV) VDD, 2.93% (20.5 mV) VSS | 2.96% (20.7 mV) VDD, 2.93% (20.5 mV) VSS | sign-off ir |
| M8, M9 and reserved M7 bands | no shape | none | none | none | none | own layer check, view check |
| Clock-tree slew, every corner and mode | at most 60 ps | 53.5 ps worst | 48.2 ps worst | 48.2 ps worst | 48.2 ps worst | own clock slew check |
| Cells | about 48,000 | 48,352 synthesized, 55,559 placed (936 spares, none in use) | 46,768 synthesized, 54,147 placed (17 of the 962 spares in use) | 46,715 synthesized, 54,147 placed (962 of them spares) | 46,923 synthesized, 53,174 placed | synthesis, layout |
| Frozen against the previous release | release 1.2: metal only | new layout from RTL | 0 cells added, removed, resized or moved; 44 nets rerouted; M5 to M7 and V4 to V6 unchanged | functional patch: 1,145 added, 172 removed |  | sign-off frozen |
| Global-route overflow | none | none | not reported: the 44 nets were routed in a scratch layout with 0 violations | not reported: the patch's incremental route gives no figure; its detailed route ended with 0 violations | none | layout |
| DRC, LVS | clean | clean | clean | clean | clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 100% of lines, 98.5% of branches | 100% of lines, 98.5% of branches | 100% of lines, 98.5% of branches | 100% of lines, 98.5% of branches | sign-off coverage |
| Mutants | 85% of all, 70% in control | 30 of 30 overall, 19 of 20 in control | 30 of 30 overall, 19 of 20 in control | 30 of 30 overall, 19 of 20 in control | 30 of 30 overall, 19 of 20 in control | sign-off mutants |
| Power at the workload | reported, no goal | 96.1 mW, 67.4 mW of it in the macros | 88.0 mW | 88.0 mW | 88.0 mW, 63.8 mW of it in the macros | sign-off power |

## Release 2.0

The targets and files named in this section are those of commit c3fef61, where release 2.0 is built; on `main`, `make signoff RELEASE=2.0` rebuilds and signs it off from that commit (section Older releases).

Release 2.0 is the 1,188 MHz grade: release 1.2's function at a `core_clk` of 0.8417 ns, eight times the 148.5 MHz pixel clock, in the same outline (203.418 x 145.260 um) with the same pins, signal and supply alike, on a new layout built from RTL. Every other target is unchanged, and `signoff/tuxford_sru_1188.toml` signs it off with the locked limits `signoff/tuxford_sru_1188.limits.toml`. At 2,112 cycles a window it sustains 562,500 windows/s, 15% above 1080p60. Release 1.2 stays the 1,039.5 MHz product.

What changed and why (`doc/release.rst` has the details):

- The clock. At 0.8417 ns the register paths of release 1.2 lose 120 ps, and the timing study of release 1.2's netlist at the new period (run 12, `runs/12_timing_study.rst`) sorted the failing endpoints into classes: the FFT twiddle multipliers, the cross-power CORDIC and product, the test select into the candidate test and the reset-to-handshake paths among them.
- The RTL stages. Each RTL change names its class. The FFT twiddle multipliers take three cycles and the twiddle table is registered at its output, so the core latency of each pipeline rises from 43 to 46 cycles, inside the bound of 47 that keeps `FFT_LATENCY` at 48 and the window schedule as it was (specification, section Rate). The candidate test registers each tile word before its interpolation and the window sequencer holds the peak set under test in registers. The cross-power unit and the reset paths close in the layout. Every control latency at the ports is unchanged, and the model's arithmetic is the same.
- The grid. The macros' and the logic's power rise with the clock, so interior M6 straps halfway between the fed ones, which stop at the core edge and add no supply pin, join the M5 and M7 straps over the whole core, and the tree step moves every clock buffer and clock gate beside an M5 strap of its own row (run 13, `runs/13_grid.rst`). The feed points are release 1.2's.
- The constraints bound each crossing and each reset input by the period of the domain that it enters (0.8417 ns into `core_clk`, 1.25 ns into `fabric_clk`), and the signal pins are fixed at the floorplan where release 1.2's committed abstract has them (`views/release_1_2/`).
- The read latency that keeps the window rate falls from about 1 us to about 0.85 us (interface and integration notes).

In release 2.0, release 1.2's write-master patch was folded into `rtl/` and its bench patches into `tb/`, whose four bench files equal the locked bench. The layouts of run 14 (`runs/14_layout.rst`) and the sign-off of run 15 (`runs/15_signoff.rst`) built it in the working build.

Release 2.0 is built from commit c3fef61 (run 16, `runs/16_release_2_0.rst`); the commits after it change only documents, run records and the tool notes. From a clean clone of that commit with an empty build folder, `make signoff` built the block to GDS with its ECO and its views and ran the whole sign-off of `tuxford_sru_1188`, which ended in **SIGNOFF PASS** (29 passed, the lock and the comparison with run 15's recorded figures among them) in 19 minutes, with the same final DEF as run 15, byte for byte. On the same build the sign-off with `--record` ended in SIGNOFF PASS (28 passed; it wrote the same figures, so `runs/signoff.csv` did not change), and then the release run with `--release` ended in SIGNOFF PASS (29 passed, nothing left unrun). The project's own checks, the view checks, the comparison with release 1.2's abstract, the integration tables and the spare table passed in each of the three runs, and each failed on its damaged inputs. In the same checkout, `make signoff RELEASE=1.2` rebuilt release 1.2 from commit 2c02672 (every DEF matched its hash) and signed it off: SIGNOFF PASS, 30 passed.

## Release 1.2

The targets and files named in this section are those of commit 2c02672, where release 1.2 is built; on `main`, `make signoff RELEASE=1.2` rebuilds and signs it off from that commit (section Older releases).

Release 1.2 changes one thing: a write response that no burst awaits. In release 1.1 such a response advanced the write master's response pointer past the issued bursts, and the master then loaded no burst until a fabric reset, so with an OKAY response the output picture froze without an error. In release 1.2 a stray response is accepted, matched to no burst and flagged in `desc_error`, and the master goes on; during the drain after a reset it is dropped without a flag (`doc/interface.rst`, section Write responses).

The change is made in metal alone on the routed layout of release 1.1, as after a tape-out. `main` keeps the RTL, model, cases and benches of release 1.1, and the RTL and bench changes of release 1.2 are patches in `eco/1_2/` that `make copy-1.2` applies to a copy in `build/release-1.2/src/`. `make metal` checks the rebuilt release 1.1 DEF against its full SHA-256, finds the ten registers whose next state changes by comparing the two syntheses, connects 17 spare gates of cluster 3 and moves 15 load pins as `eco/1_2/connections.txt` lists them, proves the edited netlist equal to the patched RTL, routes the 44 touched nets on M2 to M4 in a scratch layout where every other net is held as special wiring, and splices their wiring back (run 10, `runs/10_metal_eco.rst`). No cell is added, removed, resized or moved, and of the masks only M1 to M4 and V1 to V3 change. `signoff/tuxford_sru_1_2.toml` signs it off with the same locked limits and a `[frozen]` table that holds the cells, the clock tree, the logic outside the changed registers and the layers M5 to M7 and V4 to V6 of release 1.1.

Release 1.2 is built from commit 2c02672 (run 11, `runs/11_release_1_2.rst`); the commits after it change only documents, run records and two comments in the layout scripts. From a clean clone of that commit with an empty build folder, `make signoff` rebuilt release 1.0 and release 1.1 (the release 1.1 DEF matched its full SHA-256), made the change in metal, wrote the views and ran the whole sign-off of `tuxford_sru_1_2`, which ended in **SIGNOFF PASS** (31 passed, the lock and the comparison with run 10's recorded figures among them; frozen figures 0, 0, 0, 0 and 44 nets rerouted). On the same build the sign-off with `--record` ended in SIGNOFF PASS (it wrote the same figures, so `runs/signoff.csv` did not change), and then the release run with `--release` ended in SIGNOFF PASS (31 passed, nothing left unrun). The project's own checks, the view checks, the views comparison with release 1.1, the proof test, the integration tables and the spare table passed in each of the three runs, and each failed on its damaged input. The final DEF of the clean build is the same, byte for byte, as that of run 10, the working build where the change was made. `doc/release.rst` gives the figures against release 1.1 and the open items.

On commit 2c02672, `make signoff RELEASE=1.1` signed off release 1.1 with `signoff/tuxford_sru_1_1.toml` and its own checks; in run 11's clean build it ended in SIGNOFF PASS (30 passed).

## Release 1.1

The targets and files named in this section are those of commit 3c00a19.

Release 1.1 is built from commit 3c00a19 (run 09, `runs/09_release_1_1.rst`); the commits after it change only documents, run records and the picture's make target. It changes one thing: the quarter-pel refinement's thresholds, which leaned toward whole pixels in release 1.0. A study on the model's own correlation surfaces set them to one quarter pel where 7|A| >= B and two where 2|A| >= B (specification, section Refinement study). Over the study this lowers the mean error from 0.69 to 0.52 quarter pels, and 16 of the 21 workload windows now hold the true motion, against 13. The RTL, the model, the test cases and the benches of `main` are those of release 1.1.

The layout of release 1.1 is not placed and routed anew. `make start` rebuilds release 1.0 from its commit in `build/release-1.0/` and checks its final DEF against the SHA-256 in `eco/start.mk`. `make patch` then applies the change as a functional patch on that routed database: it finds the changed registers by comparing the two syntheses (the eight bits of the refinement's result register), proves the patch on the netlists, swaps the old cone (172 cells) for the new one (184 cells) with every other cell locked, adds 37 clusters of tied spare gates (1.02% of the logic area), repairs, and routes only the touched nets (run 08, `runs/08_refinement_patch.rst`). `signoff/tuxford_sru_1_1.toml` signs it off with the same locked limits and a `[frozen]` table that keeps ports, pins, outline, the clock tree, the placement and the logic of release 1.0 outside the refinement.

From a clean clone of commit 3c00a19 with an empty build folder, `make signoff` rebuilt release 1.0 (the same final DEF, byte for byte), the patch, the views and the tables, and the whole sign-off ended in **SIGNOFF PASS** (29 passed, the comparison with the figures recorded in run 08 among them). On the same build the sign-off with `--record` ended in SIGNOFF PASS (28 passed; it wrote the same figures, so `runs/signoff.csv` did not change), and then the release run with `--release`, which applies the release bars and compares the figures with the record, ended in SIGNOFF PASS (29 passed, nothing open). The project's own checks, the view checks, the integration tables and the spare table passed in each of the three runs, and each failed on its damaged input. The final DEF of the clean build is the same, byte for byte, as that of run 08. A repeat of the release run from a clean clone of the later commit eddc13d, with the lock check comparing the locked files, rebuilt the same DEF and passed with 30 checks. `doc/release.rst` lists what changed, the spare gates and what they cannot do, and the open items.

On `main`, `make signoff RELEASE=1.0` rebuilds and signs off release 1.0 from commit 75a1771.

## Release 1.0

Release 1.0 is built from commit 75a1771, and the commits after it change only documents, run records and the recorded figures. From a clean checkout with an empty build folder, `make signoff` rebuilt the block to GDS with its ECO and its hand-off views. The whole sign-off run with `--record` ended in **SIGNOFF PASS**, and so did the release run with `--release` on the same build (28 checks passed, the comparison with the recorded figures among them). The project's own checks and the view checks passed, and each failed on its damaged input. A repeat of the release run from a clean clone of a later commit, with the recorded figures committed, rebuilt the same layout byte for byte and passed again (run 07, `runs/07_release.rst`). `doc/release.rst` lists what the release contains and every known limitation.

## Hand-off views

`make views` writes them from the final layout of the level: release 2.1's under `build/views/` with timing models at 0.8417 ns, and release 3.0's (`make LEVEL=2160p30 views`) under `build/2160p30/views/` at 0.962 ns, from run 25's layout. `make check-views` compares them with that layout, and `make check-views-test` sees each of its checks fail on a damaged copy. For release 2.1, `make views-compare` also fails unless the abstract's pins, supply pins included, and outline equal release 1.2's committed abstract (`views/release_1_2/`). Release 3.0 has an outline and pin positions of its own, so the comparison does not apply to it. `make signoff` runs these checks for each level. The integration notes (`doc/integration.rst`) are the guide for the SoC team and give the power of both products and how they differ.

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
| `scripts/` | the project's own checks, the power study, the picture and the integration tables |
| `signoff/` | sign-off configuration, locked limits, grid feed points |
| `views/` | release 1.2's abstract, which both grades' pins follow |
| `runs/` | run table and run records |
| `tools/` | tool settings; `tools/README.rst` names the synthesis, layout, simulation and equivalence tools and which runs each step |

## Use

You need the installed `signoff` command (the project's sign-off), the tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and OpenSTA, Verilator 5, Yosys, and Python 3 with NumPy and KLayout's Python module. Make `build` a link to a folder with a few GB free (for example under `/var/cache`).

The test command, which CI runs, is:

    make check

It runs the model's self-checks and the unit benches (the FFT, peak, fusion, control, refinement, write master, window sequencer and RAM wrapper benches with three pipelines, the FFT, control and window sequencer benches again with two and the spectrum buffer's bench, with the read-access checks, and the refinement's, the write master's and the RAM wrappers' mutants). For the derivative, `tuxford_sru_2160p30`, it runs the sign-off checks of the lock, the design description, the bench, its mutants and its coverage, the layout through global placement with the floorplan check (and its failing damaged copy), the equivalence of the placed netlist with the RTL (and its failing damaged copy), and the early sign-off of the placed layout. For the three-pipeline level, `tuxford_sru_2_1`, it runs the lock, design and bench checks, the proof that its synthesized netlist equals release 2.1's RTL taken from commit 9466c09 (and its failing damaged copy), and the early sign-off of that netlist; its mutants, coverage and placement run in `make signoff`. `.ci/run` installs what it needs and runs `make check`. It also runs the twelve runs with the window monitors bound in and their two damaged copies (`check-bench-reset`, `check-bench-reset-test`, `check-spectrum-ram-test`, about 3.7 minutes). It took 18.8 minutes in a fresh clone of commit 6585324 with an empty HOME, against the aim of 20 (14.7 minutes on commit f7ad033, before the monitors). Other targets, each for the level that `LEVEL` names (`2_1` by default, or `2160p30`, built in `build/2160p30/`):

| Target | Result |
|---|---|
| `make synth` | netlist, the cell count by unit and the failing endpoints |
| `make place`, `cts`, `grt`, `route`, `finish` | each layout stage, restarting from the stage that changed |
| `make eco` | repairs on the routed database, final DEF, netlist and GDS |
| `make timing-classes`, `make ir-map` | the timing study's class table and the drop map of the placed layout with its tree |
| `make power-study`, `make power-study-test` | the power study of release 2.0 (run 17), rebuilt from its commit, and the study's failing damaged inputs |
| `make check-unit-mutants` | the unit mutants of the FFT multipliers, the candidate test, the window sequencer at both pipeline counts and the spectrum buffer, each killed or proved (`make signoff` runs it too) |
| `make views`, `make check-views`, `make views-compare` | hand-off views, their checks against the layout, and the comparison with release 1.2's abstract |
| `make signoff` | for both levels in one call (or the one that `LEVEL` names on the command line): the layout to GDS with its ECO, the views, the whole sign-off, the project's own checks (for `tuxford_sru_2160p30` with the floorplan check of its final layout), the view checks and, for `tuxford_sru_2_1`, the views comparison and the generated tables, each with its damaged inputs; then the unit mutants |
| `make signoff SIGNOFF_FLAGS=--record`, then `SIGNOFF_FLAGS=--release` | a release: the figures of both levels recorded in `runs/signoff.csv`, then the release bars |
| `make signoff RELEASE=2.1` (or 2.0, 1.2, 1.1, 1.0) | an older release rebuilt in a worktree of its commit, checked by its final DEF's SHA-256, and signed off by that commit's own `make signoff` |
| `make release-layout RELEASE=3.0`, `make signoff RELEASE=3.0` | release 3.0 rebuilt and signed off in the same way, by its commit's `make LEVEL=2160p30`, once `release.mk` holds its release commit and the SHA-256 of its final DEF (`build/2160p30/layout/final.def`); until then both stop with a message |
| `make picture`, `make integration-tables`, `make spare-table` | the layout picture, the layout tables of the integration notes and the spare table, from the final layout |
| `make refine-study` | the refinement study's table |
| `make report` | slack, overflow, DRC, area and run time of each stage |

## Status

All units of the specification are built at full size, with `PIPELINES` = 3 for release 2.1 and 2 for release 3.0. The bench passes all twelve runs at 0.8417 ns with three pipelines and at 0.962 ns with two. The derivative's RTL is frozen with its outline, and its layout is closed (section Release 3.0). The outline is frozen since release 1.0 (203.418 x 145.260 um), and since release 2.0 so are the pins, which the flow takes from release 1.2's abstract. Release 2.1 changes the RAM wrappers, the FFT multiplier stages, the descriptor unit and the AXI masters against release 2.0 (48,765 cells at synthesis, against 48,352).
