Tuxford-SRU releases
====================

Release 1.1
-----------

Release 1.1 of the block is built from commit 3c00a19. It sets new thresholds for the quarter-pel refinement (one step where 7|A| >= B, two where 2|A| >= B), chosen by the study in the specification's section Refinement study. It is made as a functional patch on the routed layout of release 1.0, with spare gates added in the same stage (run 08). Nothing outside ``peak_refine`` changes function, and the ports, pins, outline, clock tree and placement of release 1.0 stay, as the sign-off's frozen check compares them.

Run 09 built it from a clean clone of commit 3c00a19 with an empty build folder. ``make signoff`` rebuilt release 1.0 from its commit (the same final DEF, byte for byte), applied the patch, wrote the views and ran the whole sign-off of ``tuxford_sru_1_1``, which ended in SIGNOFF PASS. On the same build the sign-off with ``--record`` and then the release run with ``--release`` ended in SIGNOFF PASS. The project's own checks, the view checks, the integration tables and the spare table passed in each run. A repeat of the release run from a clean clone of commit eddc13d, where the lock check compared the locked files, rebuilt the same layout and passed with 30 checks.

Why: in release 1.0 the refinement leaned toward whole pixels. In the workload case only 13 of 21 windows held the motion at the window's centre, and over the study the mean error was 0.69 quarter pels. Release 1.1 brings these to 16 of 21 and 0.52 quarter pels, and refines every noise-free zero shift to zero.

What changed, against release 1.0:

.. list-table::
   :header-rows: 1

   * - Part
     - Change
   * - RTL
     - the two comparisons of ``peak_refine``; its ports, latency and fit registers are kept
   * - Specification, model, test cases
     - the new thresholds, the refinement study and its residual error; ``tests/cases/`` regenerated
   * - Benches
     - a unit bench of the refinement with cases at every threshold; two windows added to the motion case
   * - Layout
     - 172 cells removed and 184 added by the patch, 962 spare cells in 37 clusters, 739 nets routed again; every other cell, wire and the clock tree as in release 1.0
   * - Sign-off
     - a configuration of its own, ``signoff/tuxford_sru_1_1.toml``, with the same locked limits and a frozen table against release 1.0's layout
   * - Views and integration tables
     - written again from the release 1.1 layout

The 37 spare clusters are listed in the generated table "Spare gates" (``doc/generated/spares.rst``). Each holds inverters, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, AO22 (the kit has no multiplexer cell, so an AO22 with a spare inverter on its select stands for one), XOR2 and XNOR2 gates, with every input on one of four tie-low cells of its cluster. There is no spare flip-flop: every flip-flop must be a scan flop on a chain and the clock tree is frozen. A later change in metal alone can therefore rewire logic between existing registers and add gates from the spares, but it cannot add a register, a pipeline stage, a state bit, a counter bit or a clock-gate enable, and it cannot change a path's clocking.

Figures of run 09
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run 09
     - Release 1.0, run 07
   * - Setup slack at SS (``core_clk``, ``fabric_clk``, shift mode)
     - +35.9, +379.7, +784.6 ps
     - +36.1, +379.9, +784.6 ps
   * - Hold slack at FF (``core_clk``, ``fabric_clk``, shift mode)
     - +7.2, +10.1, +7.2 ps
     - +7.3, +10.1, +7.3 ps
   * - Static IR drop, VDD and VSS
     - 2.96% (20.7 mV), 2.93% (20.5 mV)
     - 2.96% (20.7 mV), 2.93% (20.5 mV)
   * - Power at the workload
     - 88.0 mW
     - 88.0 mW
   * - Window rate
     - 2,112 cycles
     - 2,111 cycles
   * - Die
     - 203.418 x 145.260 um, 29,548.5 um2
     - the same
   * - Cells, synthesized and placed
     - 46,715 and 54,147
     - 46,923 and 53,174
   * - Frozen check against release 1.0: cells added, removed, resized, moved; nets rerouted
     - 1,145, 172, 0, 0; 605
     - (none)
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - Coverage, mutants
     - 100% of lines and 98.5% of branches, 30 of 30 mutants overall and 19 of 20 in control
     - the same

Both window rates are least-squares slopes of the window completion times, for a schedule whose period is 2,112 cycles.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every limitation of release 1.0 below still holds, except the refinement's entry, which the study's residual figures replace:

.. list-table::
   :header-rows: 1

   * - Limitation
     - Figure
   * - Refinement
     - a residual error of 0.24 quarter pel on the workload's texture and 0.52 over the whole study (1.33 on the broad peaks of the 0.25 band); 5 of 21 workload windows do not hold the motion at their centre, four where the motion varies across the window and one over new content; the one-step threshold clears the motion case's 12-pixel pan (``|A| / B`` = 0.131) by only 9%
   * - Spare gates
     - no spare flip-flop, so a change in metal alone cannot add a register or change clocking
   * - Frozen check
     - The tied spare gates are counted among the 1,145 added cells. They change no cell or net of release 1.0, so they are not changes to the frozen items, and the frozen table cannot name them: an exception that matches no change fails the check (run 08).

Release 1.0's notes below give -12 in place of -13 quarter pels in 5 of 21 workload windows. The current model, run with release 1.0's thresholds, does not reproduce that count: it gives 3 of 21, and holds the global vector (-13, 6) in 12 of 21 windows (the study's table in the specification). The release 1.0 entry is kept as it was released.

Release 1.0
-----------

Release 1.0 of the block is built from commit 75a1771. Run 07 rebuilt it from a clean checkout with an empty build folder, and its whole sign-off ended in SIGNOFF PASS, first with ``--record`` and then with ``--release`` on the same build. The project's own checks and the view checks passed on that build. Running ``make signoff`` on the release commit rebuilds the same layout, because every step runs on a fixed number of threads.

Contents of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, frozen from commit a2641ad, with the removal of 36 dead register bits (run 05)
     - ``rtl/``
   * - Specification, interface, integration notes and design review
     - ``doc/``
   * - Reference model and test cases
     - ``model/``, ``tests/cases/``
   * - Testbench of twelve runs, SRAM models and unit benches
     - ``tb/``
   * - Constraints of the functional and scan shift modes
     - ``constraints/``
   * - Seven-layer platform, synthesis, floorplan, grid, scan, clock tree, routing, ECO and view scripts
     - ``tech/``, ``tools/``, ``flow/``, ``Makefile``
   * - Sign-off configuration with the locked limits
     - ``signoff/``
   * - GDS, abstract LEF, timing models at SS, TT and FF, netlists, SPEF and standalone SDC
     - ``make views``, under ``build/views/``

Figures of run 07
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS (``core_clk``, ``fabric_clk``, shift mode)
     - +36.1, +379.9, +784.6 ps
   * - Hold slack at FF (``core_clk``, ``fabric_clk``, shift mode)
     - +7.3, +10.1, +7.3 ps
   * - Static IR drop, VDD and VSS
     - 2.96% (20.7 mV), 2.93% (20.5 mV)
   * - Power at the workload
     - 88.0 mW, 63.8 mW of it in the macros
   * - Window rate
     - 2,111 cycles
   * - Die
     - 203.418 x 145.260 um, 29,548.5 um2
   * - Cells, synthesized and placed
     - 46,923 and 53,174
   * - Global-route overflow, DRC, LVS
     - none, clean, clean
   * - Coverage, mutants
     - 100% of lines and 98.5% of branches, 30 of 30 mutants overall and 19 of 20 in control

Known limitations
~~~~~~~~~~~~~~~~~

Each is described in the specification's Known limitations.

.. list-table::
   :header-rows: 1

   * - Limitation
     - Figure
   * - Static drop margin
     - 2.96% (20.7 mV) on VDD and 2.93% (20.5 mV) on VSS against 3%. A fifth M7 strap per rail gives 2.56%, but global routing then overflows (run 06).
   * - SRAM models with typical views only
     - every timing, power and drop figure that touches a macro is an estimate at SS and FF
   * - Surviving control mutant
     - 1 of 20 (output valid of FFT pipeline 0 held at 1), with no effect at a port
   * - Write master after a stray write response
     - no burst until a fabric reset
   * - Equivalence
     - Registers are paired with ``scan_en`` and ``test_mode`` at 0, and no glitch or crossing is checked. 180 unread RTL register bits have no partner.
   * - Reset copies
     - crossing of scheme other, taken on its reason
   * - Views
     - The supply pins are the strap ends only. The abstract has not been tried in a top's place and route, the physical netlist is not compared by LVS, and the TT model is checked for its arcs only.
   * - Rounding and refinement
     - A stationary zero-vector peak of 100 to 600, and -12 instead of -13 quarter pels in 5 of 21 windows of the workload
