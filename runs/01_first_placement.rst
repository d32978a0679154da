Run 01: first synthesis and placement
=====================================

The first full netlist of every unit was synthesized at the slow corner with LVT cells and laid out through timing-driven global placement on the planned floorplan.

Synthesis gave 47,054 cells (11,516 flip-flops, 7,093 um2 of cells) and the nine macros, so ``PIPELINES`` stays at 3, which comes nearest the planned 48,000. The count by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - FFT pipelines 0, 1, 2
     - 7,132, 7,105, 6,861
     - 1,643, 1,631, 1,583
   * - cross-power
     - 4,475
     - 803
   * - fusion, candidate test
     - 4,295, 3,663
     - 809, 614
   * - peak tracker, peak refine
     - 2,917, 538
     - 1,408, 108
   * - window sequencer, window function
     - 1,950, 1,501
     - 665, 309
   * - AXI write and read masters
     - 1,680, 719
     - 504, 160
   * - descriptor unit
     - 1,182
     - 404
   * - request crossings, FIFOs, fetch, tile RAM wrappers, synchronizers, top
     - 3,088
     - 728

The peak tracker came out at 2,917 cells against about 2,000 planned, because its 65-sample line delay alone is 780 flip-flops. The cross-power unit's datapath needed 17 stages, so its latency constant was lowered from 24 to 17 before this run, which removed about 340 cells of padding.

The floorplan script sized the die at 203.31 x 145.26 um (ratio 1.3996) for 52.0% starting utilization, which rose to 56% once the scan flops were swapped in and placed. At the slow corner with 5% derate and uncertainty, and ideal clocks, both clocks met timing::

    core_clk    WNS 0   worst slack +11 ps   FFT1 stage-2 multiplier
    fabric_clk  WNS 0   worst slack +176 ps  AXI write master, 32-bit address add

The worst core paths are about 26 cell stages with under 2 ps of wire, so they are set by logic depth and not by the floorplan. The scan chains were stitched from a first placement and left long chain wires, which run 02 corrected. The floorplan check passed, and failed as it must on its damaged copy (a transpose RAM turned to R180, a pin on the wrong edge, a band blockage dropped).
