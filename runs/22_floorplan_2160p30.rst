Run 22: floorplan and placement of the 2160p30 derivative
=========================================================

Run 22 designs the derivative's floorplan from run 21's netlist and judges it at global placement and global route. Its layouts ran on 6 threads in a scratch build of the flow settings of commit 21273ee (``flow/config_2160p30.mk`` on top of ``flow/config.mk``), before the make plumbing for the derivative existed; each went from the floorplan through global route in about two minutes. Slack is the flow's own, setup at SS and hold at FF, in ps. Global-route overflow is counted in gcell edges over their adjusted capacity (the router's reserve of 25% of the tracks).

Outline
-------

The outline follows the specification's section Outline of the derivative: (6,265.4 + 7,490.6) / 0.52 = 26,453.8 um2 of core, and (1.4 h - 4.32)(h - 4.32) = 26,453.8 gives h = 141.165 um. Snapped to 3,580 sites by 507 rows, the core is 193.320 x 136.890 um (26,463.6 um2, 52.0%) and the die 197.640 x 141.210 um (27,908.7 um2, width 1.3996 times the height).

Floorplan
---------

- North row, found by master and name at quarters of the core: transpose RAM 0 in MY with its pins east toward pipeline 0 and the cross-power unit, the spectrum RAM in R0 with its pins west toward them (finding 36), and transpose RAM 1 in R0 with the inverse pipeline and the peak units east of it (``NORTH_MACROS``).
- Tile row at 7.632 um, so that the south channel keeps release 2.1's twelve rows under the halo (``TILE_ROW_Y``, finding 33). The middle channel between the tile RAMs' and the transpose RAMs' halos takes what is left, 1.38 um with four whole rows.
- The two-clock RAMs, the register-file pockets, the fetch region and the soft bands in front of every pin edge as in release 2.1.
- Signal pins on the sides, layers and in the order of release 1.2's abstract, spread over the new edges and snapped to tracks (``PINS_SPREAD``): M4 on the west and east edges, M5 on the south edge, none on M7, so no pin meets a reserved band.
- Grid: 26 fed M6 pairs and 25 interior pairs, four M7 straps per rail between each pair of bands (54 VDD and 53 VSS straps).

Results
-------

.. list-table:: Halo choice, three placements each (global route before and after its repairs)
   :header-rows: 1

   * - Column
     - Overflow at global route
     - Kept
   * - 1 um halos above and below the macros, 16 rows in the south channel
     - one edge in the south channel in two of three, at (61.0, 6.3) and (84.9, 6.8)
     - no
   * - 2 um halos, tile row lifted
     - none in three of three
     - yes

With the chosen column, the first placement's global route ended with no overflow on any layer. After the route's repairs one gcell edge was one track over its adjusted capacity, on M6 over tile RAM 1 at (76.4 to 77.0, 41.6 to 42.2), carrying the tile write bus. Layer usage was M2 13.1%, M3 19.0%, M4 23.9%, M5 10.9%, M6 23.3% and M7 1.2%.

Placed timing at SS with scan flops, clock gates, OCV and uncertainty, over three placements: -44.6, +2.2 and -11.3 ps on ``core_clk``. The worst, -44.6 ps over 134 endpoints (4.6% of 0.962 ns, inside the target of about 5%), runs through FFT multiplier partial products, cross-power products and tile slot 1 into the fusion. The reset path from ``core_rst_n`` to ``desc_ready`` missed by 119 ps at placement, as in release 2.1, and meets from the tree on. No RTL change was needed for the placed timing. SLVT cells were 433 (0.92%).

The same settings then ran through the tree, global route, routing and the ECO stage: +30.2 ps after the tree, +26.7 ps at global route, +40.7 / +10.1 ps after the ECO stage with 0 routing violations and 47,023 cells. All eleven macro clock pins, the spectrum RAM's among them, were found through their gates by the clock scripts; macro arrivals were -17.5 to +8.0 ps around the register mean and hold at the macro inputs at least +11.9 ps at FF. The placed drop map after the tree read 3.54% on VDD and 3.48% on VSS, against 3.81% and 3.72% for release 2.1 on the same measure, which the sign-off's drop analysis then judges (run 23).

Release 2.1 rebuilt with the same shared scripts gave its final DEF again, SHA-256 b4dc9a98..., so the new hooks leave it as it was.

What failed or went unchecked
-----------------------------

- The placement draws differ by thread count, so the figures above are those of 6 threads. The make flow runs on 8 (run 23).
- The floorplan check passed on the derivative's placed layout, and its damaged copy failed three checks.
- 54 VSS vias of the M5 strap at x = 40.10, at transpose RAM 0's west halo, are dropped by the grid generator; the rows west of that macro are then about 5.3 um from their nearest strap with vias, against 4.6 um in release 2.1. The drop there is judged by the sign-off in run 23.
