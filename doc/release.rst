Tuxford-SRU releases
====================

Release 1.1 (in progress)
-------------------------

Release 1.1 sets new thresholds for the quarter-pel refinement (one step where 7|A| >= B, two where 2|A| >= B), chosen by the study in the specification's section Refinement study. It is made as a functional patch on the routed layout of release 1.0, with spare gates added in the same stage (run 08). Nothing outside ``peak_refine`` changes function, and the ports, pins, outline, clock tree and placement of release 1.0 stay, as the sign-off's frozen check compares them.

The 37 spare clusters are listed in the generated table "Spare gates" (``doc/generated/spares.rst``). Each holds inverters, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, AO22 (the kit has no multiplexer cell, so an AO22 with a spare inverter on its select stands for one), XOR2 and XNOR2 gates, with every input on one of four tie-low cells of its cluster. There is no spare flip-flop: every flip-flop must be a scan flop on a chain and the clock tree is frozen. A later change in metal alone can therefore rewire logic between existing registers and add gates from the spares, but it cannot add a register, a pipeline stage, a state bit, a counter bit or a clock-gate enable, and it cannot change a path's clocking.

Open items of release 1.1:

- The patch has been signed off (SIGNOFF PASS with ``--record``, run 08) only in the working build. It has not been built from a clean checkout, and ``--release`` has not been run on it.
- The refinement keeps a residual error (specification, Known limitations), and the one-step threshold clears the 12-pixel pan of the motion case by only 9%.
- Every open item of release 1.0 below still holds for release 1.1.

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
