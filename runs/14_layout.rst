Run 14: layouts of release 2.0
==============================

Run 14 lays out the release 2.0 RTL at 0.8417 ns with the grid of run 13, from synthesis through the ECO stage, in the working build on 8 threads. Each layout below is the whole flow; the flow takes about three minutes to the routed ECO database. Slack is the flow's own, setup at SS and hold at FF, in ps, as ``make report`` prints it; the sign-off figures of the final layout are in run 15.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed (after repair)
     - Tree
     - Global route, overflow
     - Routed and ECO, setup / hold
     - Kept
   * - A: FFT change alone (commit b2b94c8)
     - -78.6 (``test_select`` to ``u_candidate_test.lower_row``), reset path -127.4
     - not run
     - not run
     - not run
     - no: the floorplan check failed on the starting utilization (0.531 against 0.52 +- 0.01)
   * - B: FFT and candidate test changes (commit 5da8a07)
     - -26.8, reset path -32.7
     - +2.6
     - +14.6, 0 edges
     - +23.9 / +10.1
     - no: the pin placer moved pins away from release 1.2's places
   * - C: B and a carry select in the CORDIC iterations
     - +7.2, reset path -45.1
     - +7.3
     - +16.1, 3 edges
     - +25.1 / +10.2
     - no: overflow
   * - D: C with narrower interior M6 straps across the two-clock RAMs
     - +6.6, reset path -45.1
     - +6.1
     - +15.5, 3 edges
     - +23.2 / +10.2
     - no: overflow
   * - E: B with every signal pin fixed where release 1.2's abstract has it
     - +1.5, reset path -49.1
     - +3.0
     - +11.1, 0 edges
     - +13.3 / +10.1
     - yes

Layout A stopped at the floorplan check, which still asked for the 52% starting utilization of release 1.0's freeze netlist. The outline is the specification's and stays; the check now asks that a netlist fill at most 55% of the core (release 2.0's fills 53.1%). Its placement showed the test select class at its worst, which the candidate test change of B removes.

Layout B was signed off whole as a trial and passed every check but the record, which had no row yet (setup +30.3 ps, hold +8.3 ps, drop 2.63% and 2.59%, power 96.3 mW). But its generated pin table differed from release 1.2's, the reset, test and scan pins of the east edge and the AXI groups of the south edge among others: the flow's pin placer follows the placement, and the placement of a new netlist differs. Both grades must drop into the same place, so layout E reads release 1.2's committed abstract at the floorplan and places every signal pin at the same layer, shape and position, fixed (``flow/pins.tcl``), and the pin placer does not run. The generated pin table of E equals release 1.2's row for row.

Layouts C and D tried the carry select of a CORDIC iteration. It moved the placement so that global route ended with three overflowing gcell edges at the pin edge of the read FIFO's RAM (x = 86.1 to 86.6 um, y = 7.4 to 14.8 um, one on M4 and two on M6), where the signals that cross the RAM can use only M6. Narrower interior M6 straps across the RAMs (D) did not clear them. Layout B closes the CORDIC class without the change (its worst sign-off path is in the cross-power product), so the change was taken out again and E is built without it.

The reset-to-handshake class (``core_rst_n`` to ``desc_ready``) fails at placement in every layout and meets from the tree on (E: +5.2 after the tree, +28.0 at global route, +43.2 routed). Placed setup of E lies within 6% of the period (-49.1 ps on that path, +1.5 ps on ``core_clk``), and from the tree on every path meets before detailed routing starts.

Figures of layout E (``make report``)::

    stage      setup core_clk  setup fabric_clk  setup path delay  hold core_clk  hold fabric_clk  overflow  DRC  cells  area um2  util %
    place      1.5/0           189.8/0           -49.1/-49         -15.2/-2419    -40.6/-2527      -         -    51800  8558      57.7
    cts        3.0/0           313.4/0           5.2/0             10.0/0         9.9/0            -         -    54917  8904      59.0
    grt        11.1/0          312.1/0           28.0/0            10.1/0         10.1/0           0         -    55548  8962      59.2
    route      13.5/0          315.8/0           43.2/0            6.4/0          10.8/0           -         0    55548  8962      59.2
    eco        13.3/0          315.7/0           43.2/0            10.1/0         10.8/0           -         0    55559  8963      59.2

The ECO stage repairs the last hold misses on the routed database (6.4 to 10.1 ps, 11 cells). SLVT is 2,452 of 55,559 logic cells (4.41%), spent by the repairs on setup-critical cones; the limit is 28%. The 936 spare gates stand in 36 clusters of 26, clear of the macros, the rows beside the register files and the south channel (generated table, Spare gates).

Not judged here: the sign-off checks of E, which run 15 gives.
