Run 11: release 1.2 from a clean checkout
=========================================

Run 11 builds and releases release 1.2. It was made from a clean clone of commit 2c02672, with the full history that ``make start`` needs, and an empty build folder, on 8 threads. The clone had the locked files beside it, so the sign-off's lock check compared them. Three whole sign-off runs were made on the same build, one after the other, each through ``make signoff``, which also runs the project's own checks, the view checks, the comparison of the views with release 1.1's, the proof test of the change in metal, the integration tables and the spare table with their damaged inputs:

1. ``make signoff``, which built everything first;
2. ``make signoff SIGNOFF_FLAGS=--record``;
3. ``make signoff SIGNOFF_FLAGS=--release``.

::

    SIGNOFF PASS tuxford_sru_1_2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS tuxford_sru_1_2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS tuxford_sru_1_2: 31 passed; not applicable: antenna, rebuilt, levels

The first run compared its figures with those that run 10 recorded (``record``, 17 of 17) and the locked files with the project's copy (``lock``, 1 of 1). The second wrote its figures into ``runs/signoff.csv``; they were the same as run 10's, so the file did not change. The third applied the release bars and compared its figures with that record (17 of 17). Every ``make signoff`` exited 0: the own checks, the view checks, the views comparison, the proof test, the integration tables and the spare table passed in each, and each failed on its damaged input.

Build
-----

``make start`` rebuilt release 1.0 from commit 75a1771 in ``build/release-1.0/``, and ``make patch`` applied release 1.1's patch and spares on it, as in run 09. ``make start-1.2`` then checked the release 1.1 DEF against the full SHA-256 committed in ``eco/1_2/start.mk``::

    build/release-1.0/tree/build/layout/final.def: OK
    build/patch/final.def: OK

``make metal`` applied the change as in run 10: the synthesis of the patched copy (46,768 cells), the comparison of the two syntheses (the same ten registers), the edit with the 17 spare gates of cluster 3, the proof of the edited netlist (EQUIVALENT), the route of the 44 touched nets in the scratch layout, the splice, the final report and the GDS. The final DEF has the same SHA-256 as that of run 10, so every layout figure of run 10 holds for release 1.2::

    6117a17b7fec2409192cbf94f176e89b832887e2ccecd88d29314c4aa4b91490  build/release-1.2/metal/final.def

.. list-table:: Times of the first run, on 8 threads, with the landing checks running beside it for its first 13 minutes
   :header-rows: 1

   * - Step
     - Time
   * - release 1.0 rebuilt from its commit (``make start``)
     - 3 min
   * - release 1.1 patch, placement, routing, final report and GDS (``make patch``)
     - 1.5 min
   * - release 1.2 synthesis, comparison, edit, proof, route, splice, final report and GDS (``make metal``)
     - 3.5 min
   * - views of release 1.2
     - 2 min
   * - sign-off, then the own checks, the views of release 1.1 for the comparison, and the tables
     - 26 min
   * - whole ``make signoff``
     - 36 min

The second and third runs took 25 and 22 minutes, since nothing had to be built again.

Sign-off
--------

From the report of the release run::

    PASS  lock         1 of 1 items passed
    PASS  frozen       15 of 15 items passed
            note: logic: frozen.except allows 10 changes
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS tuxford_sru_1_2: 31 passed; not applicable: antenna, rebuilt, levels

Its ``report.json`` marks it a release, with no check left unrun, and gives the fault's verdict as ``caught by bench:run/test=errors: BENCH FAIL: 5 errors``.

The figures of the sign-off are those of run 10: setup slack +35.9 ps at SS (``core_clk``), hold +7.2 ps at FF, 88.0 mW, a window every 2,112 cycles, 46,768 cells at synthesis, a cell area of 8,632.5 um2 and a die of 29,548 um2. The frozen check passed with the same figures (cells added, removed, resized and moved 0, 0, 0, 0; 44 nets rerouted; M5 to M7 and V4 to V6 unchanged), and the fault ``stray_rule_1_1`` was caught by the bench.

Views
-----

``make views-compare`` compared the views of this build with those of release 1.1, which make wrote from the rebuilt release 1.1 layout in ``build/views-1.1``::

    same: tuxford_sru.lef, the same pins and obstructions in another order
    differs: tuxford_sru_func.sdc, only in the registers that the port budgets count from: u_axi_write_master.g_entry[3].held[14]$_DFFE_PP_/CLK in place of u_axi_write_master.g_entry[3].held[27]$_DFFE_PP_/CLK
    compare_views: 12 views compared, the abstract unchanged

The netlists, the parasitics and the timing models differ, as the integration notes explain, and the GDS differs in the metal of the change and in the time at which it was written.

Release 1.1 on the same build
-----------------------------

After the release run, ``make signoff RELEASE=1.1`` signed off release 1.1 on the same build, from the release 1.1 RTL of ``main`` and the rebuilt release 1.1 layout, with ``signoff/tuxford_sru_1_1.toml`` and its own checks, in 18 minutes. It ended in SIGNOFF PASS (30 passed, the lock and the comparison with run 08's recorded figures among them; not applicable: antenna, rebuilt, levels, faults), and its own checks and view checks passed and failed on their damaged inputs. So release 1.1 stays signable from ``main``.

Checked and not checked
-----------------------

- The sign-off's DRC ran its deck on 63 of the die's 315 windows, the same windows as in run 10: windows 12 and 22 cover x 180 to 203 um and y 9 to 30 um, which holds cluster 3, the pointers and every new wire.
- The landing checks (``make check``) ran in a fresh clone of the same commit with an empty HOME, beside the first run, and passed in 13 minutes; they were not run again for this record, which changes only documents.
