Run 13: grid candidates at the 0.8417 ns power
===============================================

Run 13 redesigns the grid for the 1,188 MHz grade inside the block, with the feed points of release 1.2. Each candidate's static drop was first mapped on a placed layout with its clock tree built, before routing, by ``flow/ir_map.tcl``: the router's own drop analysis at the typical corner, with the sheet and via resistances of the seven-layer RC rules, sources at the 166 feed points per rail that ``scripts/power_sources.py --vsrc`` writes, an activity of 0.02 on every net (which gives about the workload's power), and each macro's Liberty power at the constraints' clocks plus the specification's allowance. The two most promising candidates were then routed and judged by the sign-off's ir check. All runs use the release 1.2 netlist of run 12 on 8 threads, in the working build at commit bae8efb with the flow changes of this record.

Calibration
-----------

On release 1.2's own layout at 0.962 ns (run 11's clean build), the map gives 4.18% on VDD and 4.14% on VSS at the two-clock RAMs, where the sign-off gave 2.96% and 2.93% at the write FIFO's RAM. The map reads about 1.4 times the sign-off figure, at the same places, so the candidates are ranked by the map and the two best are confirmed by the sign-off.

Candidates
----------

.. list-table:: Worst static drop of each candidate, VDD and VSS
   :header-rows: 1

   * - Candidate
     - Map, placed (%)
     - Sign-off, routed (%)
     - Worst point
   * - Release 1.2 grid at 0.8417 ns
     - 4.45, 4.42
     - not routed
     - write FIFO RAM (120.5, 21.6)
   * - A: a macro grid of M6 straps at 1.344 um over each two-clock RAM
     - 6.02, 6.02
     - not routed
     - write FIFO RAM
   * - B: seven interior M6 straps halfway between the fed ones, south band only
     - 4.31, 4.09
     - not routed
     - transpose RAM 2 (101.7, 100.9)
   * - C: interior M6 straps halfway between the fed ones over the whole core (26 of each rail)
     - 3.74, 3.72 (release 1.2 placement); 3.99, 3.87 (own placement)
     - 3.062, 3.062
     - clock leaf buffer ``clkbuf_leaf_139_core_clk`` (63.2, 68.3)
   * - D: C, with the core M5 straps cut only 0.2 um from every macro
     - 3.99, 3.87
     - not routed
     - the same leaf buffer
   * - E: C, with every clock buffer and clock gate beside an M5 strap of its own row segment
     - 3.74, 3.72
     - **2.624, 2.610**
     - read register of transpose RAM 0 (63.1, 82.9)

The drop at the two-clock RAMs comes from the grid as a whole: the die's middle field already stands at 13 to 19 mV before either RAM adds its own. A macro grid of M6 over the RAMs (A) made it worse, because its straps take the place of the core M6 straps inside the RAM's halo and do not join the M7 straps above. Interior M6 straps (B, C) stop at the core edge, so they add no supply pin, and they join every M5 and M7 strap that they cross, which gives the current more paths to the feeds. Over the south band alone (B) they lower the RAMs' drop, and the middle of the die then sets the worst point, so C takes them over the whole core.

Routed, C failed the sign-off at 3.062% at a clock leaf buffer. That buffer stands at the start of a row segment beside transpose RAM 0's halo, where the M1 and M2 rails reach their first M5 strap only 4.6 um in: the strap 0.7 um west of the segment lies over the halo, which the rows do not cross. Keeping the core M5 straps closer to the macros (D) does not help, since the rows still start 2 um from the macro. In E the tree step moves each clock buffer and clock gate that lies more than 2.7 um (half the strap pitch) from the nearest M5 strap of its row segment to that strap (16 of them, ``flow/clock_tree.tcl``), and legalization follows. E passed the sign-off's ir check with 2.624% on VDD and 2.610% on VSS, a margin of 2.7 mV, and its worst point is an ordinary register in the die's middle field.

Sign-off excerpts of E (``signoff run signoff/tuxford_sru_1188.toml --only ir,slack -D layout_def=...``)::

    PASS  slack        48 of 48 items passed, 146 s
    PASS  ir           2 of 2 items passed, 386 s
    drop/VDD 2.624 % (at most 3), 18.4 mV at g_pipeline[0].u_fft.u_transpose_ram.rdata[89]$_DFF_P_ (63.099, 82.89)
    drop/VSS 2.6099 % (at most 3), 18.3 mV at g_pipeline[0].u_fft.u_transpose_ram.rdata[89]$_DFF_P_ (63.099, 83.16)
    figures: period_ns=0.8417 setup_slack_ns=0.031195 hold_slack_ns=0.008067

The interior M6 straps take 15% more of the M6 tracks. Global route of C and E ended with one gcell edge of overflow (near (40, 53) um, below transpose RAM 0), as the release 1.2 grid did in run 12, and detailed routing left no violation. A closed layout needs no overflow before detailed routing, which the layouts of run 14 address. The macros keep their places: no report showed a reason to move them.

Run times on 8 threads: placement 3.5 minutes, tree and global route 1.5, detailed route and finish 3, the map 3 seconds a candidate, the sign-off's ir and slack checks 7 minutes.

Not judged here: the bench, DRC, LVS and every check but ir, slack, electrical and clocks; the release 2.0 RTL, which run 14 lays out.
