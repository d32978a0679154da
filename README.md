# Tuxford-SRU

Tuxford-SRU is the motion-compensated super-resolution upscaler of a 4K TV picture processor. For each 32x32 window of a 1080p luma frame it measures the motion between the previous and the current frame by phase correlation (32-point FFTs, a normalized cross-power spectrum and a four-peak search refined to quarter pels), picks a vector for each central 8x8 block by SAD, and writes a 32x32 tile of the 2160p output. Window descriptors arrive on a 64-bit valid/ready port, and frames are read and written over two 64-bit AXI4 masters in an 800 MHz fabric clock. The block is laid out flat on ASAP7 with seven metal layers and nine SRAM macros, and is delivered to the SoC top as a hard macro.

One RTL builds two products with the same ports and the same results, bit for bit:

| Product | Sign-off level | FFT pipelines | `core_clk` | Window | Die | Current release |
|---|---|---|---|---|---|---|
| 1080p60 | `tuxford_sru_2_1` (`make LEVEL=2_1`) | 3 | 1,188 MHz (0.8417 ns) | 2,112 cycles | 203.418 x 145.260 um | 2.1.2 |
| 2160p30 derivative | `tuxford_sru_2160p30` (`make LEVEL=2160p30`) | 2 | 1,039.5 MHz (0.962 ns) | 4,224 cycles | 197.640 x 141.210 um | 3.0.2 |

Releases 2.1.2 and 3.0.2 (commit 45120ca) mend three faults of the reset crossings and of the crossing constraints in both products, with a new layout of each. Pins, outlines, feed points and the port behaviour outside resets are those of releases 2.1.1 and 3.0.1. `doc/release.rst` holds each release's history and the figures of the older releases.

<img src="doc/images/layout_3_0_2.png" width="400" alt="Layout of release 3.0.2 (run 32): macros, cell density, reserved M7 bands, M7 straps, spare gates and the macro clock gates">

The picture is release 3.0.2's final layout (run 32, `make picture LEVEL=2160p30`): the transpose and spectrum RAMs in the north row, the tile RAMs and the FIFOs' register files below them, and the reserved M7 bands over the cell density. `doc/images/layout_2_1_2.png` is release 2.1.2's.

## Targets and results

The figures are those of run 32, the layout and sign-off of both levels in the working build. The release run (run 33, a clean clone of commit 45120ca) rebuilt both final DEFs byte for byte and ended in SIGNOFF PASS at both levels, with the lock, with the recorded figures and with `--release`.

| Target | Required | Release 3.0.2 | Release 2.1.2 | Source |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 0.962 ns (3.0.2) or 0.8417 ns (2.1.2) | +45.8 ps | +14.3 ps | sign-off slack |
| Core clock, hold at FF, 10 ps uncertainty | slack >= 0 | +9.7 ps | +9.6 ps | sign-off slack |
| Fabric clock, 800 MHz, 35 ps setup uncertainty | slack >= 0 | setup +310.3 ps, hold +10.3 ps | setup +314.9 ps, hold +10.2 ps | sign-off slack |
| Crossings between the clocks, bounded by the core period | slack >= 0 | +625.7 ps | +632.7 ps | `make crossing-slack` at SS |
| Scan shift at 100 MHz | slack >= 0 | setup +779.0 ps, hold +9.7 ps | setup +636.1 ps, hold +9.6 ps | sign-off slack |
| Port budgets, 430 ps descriptor, 500 ps AXI | held | held, port skew 18.7 ps core, 4.1 ps fabric | held, port skew 13.2 ps core, 9.7 ps fabric | sign-off sdc, clocks |
| Window rate | 4,224 cycles (3.0.2) or 2,112 (2.1.2) | 4,224, kept up to 1,900 ns of read latency (run 28) | 2,112, kept up to 850 ns of read latency (run 28) | bench workload and latency runs |
| SLVT share | at most 28% | 1.72% | 7.06% | own targets check |
| Outline, width 1.4 times height | locked area | 197.640 x 141.210 um | 203.418 x 145.260 um | sign-off goals |
| Static IR drop per rail | at most 3% | 1.86% VDD, 1.87% VSS | 1.83% VDD, 1.81% VSS | sign-off ir |
| M8, M9 and reserved M7 bands | no shape | none | none | own layer check, view check |
| Clock-tree slew at every corner and mode | at most 60 ps | 51.7 ps | 52.2 ps | own clock slew check |
| Cells | about 42,000 (3.0.2) or 48,000 (2.1.2) | 47,427 placed | 55,499 placed | layout |
| Global-route overflow, DRC, LVS | none, clean | none, clean, clean | three gcell edges one track over, clean, clean | layout, sign-off drc and lvs |
| Coverage, lines and branches | 90% | 99.9%, 98.2% | 100%, 98.5% | sign-off coverage |
| Mutants, all and control | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Power at the workload | 86.0 mW (2.1.2) | 54.6 mW | 71.0 mW | sign-off power |
| Top-level trial, crossing nets straight on M7 | every band track | 1,050 of 1,050 | 1,078 of 1,078 | trial |
| Top-level trial, supply pins joined | every pin | 318 of 318 | 332 of 332 | trial |
| Top-level trial, port slack through the models | within 2 ps optimistic, 20 ps pessimistic | setup held, hold up to 5.52 ps optimistic at 7 inputs | setup held, hold up to 2.56 ps optimistic at 4 scan inputs | trial, open |

The SRAM models have typical timing and power only, so every figure that touches a macro is an estimate.

## What is closed and what is open

Closed in releases 2.1.2 and 3.0.2 (run 32): a core reset alone no longer sets `desc_error` for a cycle, `axi_rd_rready` no longer falls for a cycle when the fabric side sees a core reset with the read FIFO's write pointer at 64 modulo 128, and the crossings from `core_clk` into `fabric_clk` are bounded by the core period, so that a Gray pointer's bits cannot skew by more than the time between two of its changes. Each domain's synchronizers of the other domain's state are now cleared only from the edge that raises the logic's registered reset, the FIFO flags and the request crossings are closed while their own side's reset is asserted, and the bench checks both faults, failing on the RTL of releases 2.1.1 and 3.0.1. The interface document now states the slowest `core_clk`, the bounds of the waits at `desc_ready` and of the reset recovery, and that the AXI slaves must be reset with `fabric_rst_n`.

Open, and listed in `signoff/pending`: the hold of 4 to 7 inputs with long port wires reads up to 5.5 ps optimistic through the timing models, against the 2 ps allowed, in the trial and in the view check. The models lump each port's wire into its pin capacitance and also count the wire's delay in their arcs. Three attempts did not remove it, and the integration notes list the ports and the margin to add. `make signoff` therefore ends with an error at both levels although the sign-off command passes. The older limitations are in the specification's Known limitations, among them the typical-only SRAM models and, in release 2.1.2, three gcell edges of global route over their adjusted capacity.

The integration notes (`doc/integration.rst`) are the guide for the SoC team: views, pins, power, bands, clocks, port timing and the trial.

## Build, check and sign off

You need the installed `signoff` command, which is the project's sign-off, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, OpenSTA, Verilator 5, Yosys, and Python 3 with NumPy and KLayout's module. Make `build` a link to a folder with about 30 GB free.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs the model's self-checks, the unit benches with their mutants and the bench with its window monitors. For the derivative it runs the sign-off command's lock, design, bench, mutant and coverage checks, the layout through global placement with the floorplan check, equivalence of the placed netlist with the RTL and the early sign-off. For the three-pipeline level it runs the lock, design and bench checks, the proof of its netlist against the RTL of release 2.1.2, the latest three-pipeline release, and the early sign-off. Each project check also runs on a damaged copy that must fail. `.ci/run` installs what it needs and runs `make check`. It took 20.6 minutes in a fresh clone of commit a81ee13 with an empty HOME, beside the release run, against the aim of 20.

Every target builds the level that `LEVEL` names (`2_1` by default, or `2160p30` in `build/2160p30/`).

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | synthesis and each layout stage, restarting from the stage that changed |
| `make eco` | repairs on the routed database, final DEF, netlist and GDS |
| `make views`, `make check-views`, `make check-views-test` | hand-off views, their checks against the layout, and each check failing on a damaged copy |
| `make trial`, `make trial-test` | the top-level trial of the views, and its four damaged cases |
| `make clock-arrival-current` | the generated table of mean clock arrivals against the views |
| `make bench-latency` | the bench's read-latency runs at the product's stated latency and 10% above it |
| `make signoff` | for both levels (or the one that `LEVEL` names on the command line): layout to GDS with its ECO, the views, the sign-off command, the project's own checks, the view checks and the trial, each with its damaged inputs; then the unit mutants |
| `make signoff SIGNOFF_FLAGS=--record`, then `--release` | a release run |
| `make release-layout RELEASE=R`, `make signoff RELEASE=R` | release R rebuilt in a worktree of its commit, checked by its final DEF's SHA-256 and signed off by that commit's own make (release notes, section Rebuilding a release) |
| `make picture`, `make integration-tables`, `make report` | the layout picture, the integration notes' tables, and slack, overflow, DRC, area and run time of each stage |
| `make crossing-slack` | the worst setup slack of the paths between the two clocks at each corner, after `make signoff` |

`doc/` holds the specification, the interface, the integration notes, the design review and the release notes, and `runs/` the runs table with a record of each run that decided something. The functional patch of release 1.1 and the metal change of release 1.2 have no scripts in this tree, since no later layout needs them. They run at their release commits, 3c00a19 and 2c02672, through `make release-layout RELEASE=1.1` and `RELEASE=1.2`.
