Run 12: timing study of the release 1.2 netlist at 0.8417 ns
=============================================================

Run 12 times release 1.2's function at the 1,188 MHz grade before any change for it. The release 1.2 RTL, now folded into ``rtl/``, was synthesized with the release 2.0 constraints (``core_clk`` at 841.7 ps, crossings and resets bound by the period of the domain that they enter) and laid out with the release 1.2 flow settings to global route, in the working build at commit 515b96c on 8 threads. Its failing setup endpoints at the SS corner were sorted into classes by start and end (``scripts/timing_classes.py``) at four points: synthesis (the synthesis tool's own estimate, ideal clocks and wires by fan-out), global placement before repair, after the placement repair, and global route after the repair there (both with the flow's wire estimates and ideal clocks before the tree).

Results
-------

Synthesis reports 47,948 cells, a worst slack of -80.2 ps and a total of -14.8 ns over 528 endpoints; it names the reset path from ``u_core_reset_sync.stage[1]`` to ``desc_ready`` as missing its estimate by 100 ps. The layout then closes most of it: at global placement 21 endpoints fail (worst -82.6 ps), after the placement repair 5 (worst -32.0 ps, on ``core_rst_n`` to ``desc_ready``), and at global route none, with +24.8 ps on ``core_clk``, +323.0 ps on ``fabric_clk`` and +38.8 ps on the bounded reset paths, with 3,815 SLVT cells of 54,270 (7.0%). Global route ends with one gcell edge of overflow, which a closed layout must not have.

.. list-table:: Failing setup endpoints at SS by class: count and worst slack
   :header-rows: 1

   * - Class
     - synthesis
     - global placement
     - placement repair
     - global route
   * - test select to candidate test
     - 18, -49.2 ps
     - 14, -82.6 ps
     - 0
     - 0
   * - FFT twiddle lookup and partial products
     - 274, -80.2 ps
     - 3, -9.0 ps
     - 3, -2.1 ps
     - 0
   * - cross-power CORDIC
     - 44, -75.6 ps
     - 1, -24.6 ps
     - 1, -2.2 ps
     - 0
   * - cross-power product
     - 27, -73.2 ps
     - 0
     - 0
     - 0
   * - FFT butterflies and stage control
     - 16, -64.3 ps
     - 0
     - 0
     - 0
   * - peak refinement
     - 7, -64.0 ps
     - 0
     - 0
     - 0
   * - fusion
     - 71, -55.9 ps
     - 0
     - 0
     - 0
   * - test select to fusion
     - 10, -47.4 ps
     - 0
     - 0
     - 0
   * - candidate test
     - 19, -44.0 ps
     - 0
     - 0
     - 0
   * - FFT twiddle multiplier sums
     - 35, -37.0 ps
     - 2, -22.9 ps
     - 0
     - 0
   * - reset to handshake
     - 0
     - 1, -7.4 ps
     - 1, -32.0 ps
     - 0
   * - reset copies to control
     - 5, -16.8 ps
     - 0
     - 0
     - 0
   * - window function
     - 2, -10.7 ps
     - 0
     - 0
     - 0
   * - all
     - 528
     - 21
     - 5
     - 0

The reset-to-handshake class, timed on the global-route layout against its bounds (1.25 ns into ``fabric_clk``, 0.8417 ns into ``core_clk``, latency aside):

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival (ps)
     - Slack (ps)
   * - ``fabric_rst_n`` to ``axi_rd_arvalid``, ``axi_rd_rready``, ``axi_wr_awvalid``, ``axi_wr_wvalid``, ``axi_wr_bready``
     - 411 to 425
     - +324.6 to +338.7
   * - ``core_rst_n`` to ``desc_ready``
     - 372.4
     - +39.3

No path from a macro output and none in the peak tracker's insertion loop fails at any of the four points.

Classes and the changes they call for
-------------------------------------

- FFT twiddle lookup and partial products (274 endpoints at synthesis, -80.2 ps): the twiddle table's output and the 12 x 6 partial products share one cycle. With the sums of the twiddle multipliers (35 endpoints, -37.0 ps at synthesis, -22.9 ps at global placement) this is the FFT class of the plan.
- Cross-power CORDIC and product (44 and 27 endpoints at synthesis, -75.6 and -73.2 ps): a CORDIC iteration is a 17-bit add or subtract that synthesis builds as a ripple of full adders, about 680 ps of the period, and it still fails by 2.2 ps after the placement repair. The 12 x 12 products of the cross-power product arrive at about 809 ps.
- Test select to candidate test (18 endpoints at synthesis, and the worst at global placement, -82.6 ps over 14 endpoints): the one-hot ``test_select`` fans out into the 64-bit select of the tile words, which feeds the candidate test's difference and sum adders in the same cycle. The same select reaches the fusion (10 endpoints at synthesis).
- Fusion, candidate test and peak refinement fail only at synthesis (-55.9, -44.0 and -64.0 ps) and close at placement; they are not changed.
- Reset to handshake: no register may be added on these paths. ``core_rst_n`` to ``desc_ready`` fails after the placement repair and meets at global route by +39.3 ps; it is a matter of placing the synchronizer and the handshake gate, not of RTL.

The release 2.0 RTL changes are made in the first three classes only, each named in the specification with the class that calls for it.

Not judged here: hold (the tree is not built at placement), drop, and the routed timing.
