Run 25: power grid and global route of the 2160p30 derivative
=============================================================

Run 25 closes the two layout items that the derivative's first pass left (run 23): the VSS strap that lost its vias beside transpose RAM 0, and the global-route overflow at that macro's pin edge. Every layout here ran ``make LEVEL=2160p30 eco`` (or ``grt``) on 8 threads from run 21's netlist, the make flow's pinned count, so each one repeats exactly. Variants ran in scratch worktrees with their own build folders; the chosen one is commit 5724d8b, built in the working build in 2 minutes. Its sign-off is run 26.

Power grid
----------

The grid step of run 23 warned 56 times (``Removing 3 via(s) between M2 and M5 at (40.1010 um, ...) for VSS``). The floorplan check, which now holds every crossing of an M5 supply strap with a followpin rail of its net to a V2 to V4 via stack, showed the whole loss on run 23's placed and final layouts::

    FAIL: 158 of 11584 crossings of the 94 M5 supply straps with a followpin rail of their net have no V2 to V4
    via stack, on 1 strap: VSS at x 40.140 um, 158 rails from y 53.460 to 138.240 um

The grid generator warned for 56 of them and dropped the other 102 without a message. The grid step's new report gave ``VSS M5 strap at x 40.140 um has 10 of 168 rail via stacks``. The grid's own connectivity check passed, because those rails are still fed from the next straps.

The cause is the strap's place against the macro's grid halo. Transpose RAM 0 stood at x 42.130 um, so its 2 um halo began at 40.130, inside the VSS strap (40.080 to 40.200 um). The rows west of the macro end at that halo edge (40.122 on the site grid), so each rail reached 42 nm under the strap, too little for a via stack, and the generator removed the stacks. The rows beside the macro then reached their current only from the strap 5.4 um further west.

The macro placement now steps a macro east until no M5 strap pair straddles an edge of its grid halo, and leaves 0.1 um of rail past the strap. Transpose RAM 0 moves 0.362 um east, to x 42.492 um. No other macro of either product straddles a strap, so release 2.1's grid DEF is unchanged, byte for byte. After the change::

    pdn: 94 M5 straps cross the rails 11745 times, 0 without a via stack
    pass: 11745 crossings of the 94 M5 supply straps with a followpin rail of their net, each with a V2 to V4 via stack

Global route
------------

With the grid fixed and nothing else changed, global route ended with 4 gcell edges one track over their adjusted capacity on M6: two at transpose RAM 0's pin edge again (58.14 to 58.71, 57.57 to 59.28) and two at the read FIFO's pin edge (84.93 to 85.50, 14.82 to 19.95). Run 23 had 5, all on M6 at transpose RAM 0's pin edge (57.0 to 58.7, 55.9 to 66.7).

The nets over run 23's overflowing gcells were read from its route guides: 82 nets ran on M6 over the lowest 11 um of transpose RAM 0, 27 of them nets of that RAM's own wrapper and 11 of the window function, with 9 of the descriptor unit and 7 of the window sequencer. Counting by unit where the cells stood showed why. Of pipeline 0's 7,300 cells, its first stage (2,730 cells) and the RAM wrapper's read registers and tie cells stood west of transpose RAM 0, while the macro faces east in MY, and stages 1 and 2 stood east of the spectrum RAM. Pipeline 0 was split over three columns, and its RAM's read data and write data crossed the macro to reach its pins. 256 nets crossed transpose RAM 0's column above the middle channel, 149 of them between cells in its lowest 20 um, next to the pins.

The fix is a placement region for each column of the north row, which the settings take from the data flow (``COLUMN_REGIONS``, section Outline of the derivative of the specification). Pipeline 0 belongs in the column east of transpose RAM 0, and the spectrum buffer and spectrum RAM wrapper belong there too, because the spectrum RAM faces that column in R0. The detailed placer keeps every cell that is not a member out of a region, so a column must name all that belongs in it. The tree's buffers and the later repairs join no group, so the clock-tree step releases the columns before it builds the tree.

.. list-table:: Layouts of run 25 (global route at 8 threads; setup at SS and hold at FF in ps as the flow reports them after the ECO stage)
   :header-rows: 1

   * - Layout
     - Columns
     - Global-route overflow at the end
     - Setup
     - Hold
     - Clock pins over 60 ps
   * - run 23
     - none
     - 5 edges, M6, transpose RAM 0's pin edge
     - +34.5
     - +10.1
     - 0
   * - a, grid fixed
     - none
     - 4 edges, M6, two at transpose RAM 0's pin edge and two at the read FIFO's
     - not routed
     - not routed
     - not routed
   * - b
     - pipeline 0 east of transpose RAM 0, cross-power unit east of the spectrum RAM, kept through the tree
     - none
     - +48.9
     - +10.1
     - 1,523 at SS (signoff: 104 over at TT)
   * - c
     - pipeline 0 and the spectrum unit east of transpose RAM 0, cross-power unit and transpose RAM 1's wrapper east of the spectrum RAM, kept through the tree
     - 4 edges (65 before the extra passes), M6 over tile RAM 2 and the channel south of it
     - +33.2
     - +10.1
     - not judged
   * - d
     - as c without transpose RAM 1's wrapper
     - 16 edges, M6 over tile RAM 2
     - +26.3
     - +9.9
     - not judged
   * - e
     - as d, released before the tree
     - 14 edges, M6 over tile RAM 2
     - +33.6
     - +10.1
     - 0
   * - f
     - as e, with the fusion and candidate test in the west column above 80 um
     - 5 edges, M6 over the spectrum RAM's pin edge (90.1 to 92.3, 59.9 to 60.4)
     - +41.3
     - +10.1
     - 0
   * - g
     - pipeline 0 and the spectrum unit east of transpose RAM 0, the fusion and candidate test west, released before the tree
     - 1 edge, M6 at (106.6, 109.4) over the spectrum RAM's east edge
     - +25.0
     - +10.1
     - 0
   * - h
     - as f with the spectrum RAM in MY, its unit and the cross-power unit east of it
     - 1 edge, M6 at (155.0, 106.0) over transpose RAM 1's east edge
     - +39.7
     - +10.0
     - 1 at SS
   * - **i, chosen**
     - **pipeline 0 and the spectrum unit east of transpose RAM 0, released before the tree**
     - **none on any layer**
     - **+53.1**
     - **+10.1**
     - **0**

Layout b showed why the columns must be released. The tree's buffers stood outside them (30 in pipeline 0's column against 76 in run 23), and 1,523 clock pins had more than 60 ps of slew at SS. It also showed the other half of the rule: the spectrum buffer, which was no member of any column, was placed east of transpose RAM 1 and its tie cells were moved 50 um west by the legalizer. A column for the cross-power unit (c to f) kept it between the spectrum RAM and transpose RAM 1, but pushed the peak tracker into the west column and the fusion east or into the tile row. The fusion's nets to the write FIFO then crossed tile RAM 2, and global route overflowed there. Holding the fusion west as well (f) moved the overflow to the spectrum RAM's pin edge, which the cross-power unit's inputs then crossed, as finding 36 of the design review foresaw. The chosen layout keeps only the column that the first pass's overflow called for, and every unit outside it where global placement puts it.

In layout i the cross-power unit lies partly west of transpose RAM 0 (395 um2 of cells) and partly east of the spectrum RAM (327 um2). Nets still cross transpose RAM 0's column (253 against 256), but only 85 of them between cells in its lowest 20 um, against 149. Its flow figures by stage (``make LEVEL=2160p30 report``)::

    stage      setup core_clk  setup fabric_clk  hold core_clk  overflow  DRC  cells  area um2  util %
    place      75.8/0          153.8/0           -15.2/-2034    -         -    43890  7270      56.3
    cts        49.6/0          150.1/0           10.0/0         -         -    46173  7546      57.4
    grt        38.9/0          149.1/0           10.1/0         0         -    46834  7609      57.6
    route      53.1/0          153.9/0           7.4/0          -         0    46834  7609      57.6
    eco        53.1/0          153.8/0           10.1/0         -         0    46843  7610      57.6

Global route's own congestion table at the end, with no message of overflow left after the repairs' incremental routes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              467023         56818           12.17%             0 /  0 /  0
    M3              706009        142413           20.17%             0 /  0 /  0
    M4              528609        121224           22.93%             0 /  0 /  0
    M5              692505         87047           12.57%             0 /  0 /  0
    M6              363626         92455           25.43%             0 /  0 /  0
    M7              141204          1665            1.18%             0 /  0 /  0
    Total          2898976        501622           17.30%             0 /  0 /  0

The project's own checks passed on it (``make LEVEL=2160p30 own-checks``): the floorplan check of the final layout with the via stacks above, the layer check, the targets with the frozen outline, the scan shift through all 16 chains (10,377 flops), the four-state check, and no clock pin over 60 ps in either mode at SS, TT or FF.

What failed or went unchecked
-----------------------------

- Layouts a to h are not signed off. Their figures are the flow's.
- Each layout is one placement at 8 threads. The chosen columns were not tried at other thread counts, and the overflows of layouts c to h show that the floorplan stays near the edge of M6's capacity over the macros, where only M6 runs east and west.
- The cross-power unit is split across pipeline 0's column, and its nets cross both transpose RAM 0 and the spectrum RAM. The timing and the routing of layout i allow it.
