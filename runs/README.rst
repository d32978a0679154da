Runs
====

Each row is one run that decided something, most of them layout runs; its record is the file of the same number. Slack is in ps, setup at the slow corner and hold at the fast one, as the flow reports it, unless the record gives the sign-off figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS setup core_clk
     - TNS setup
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - 01 first placement
     - global placement
     - 0 (+11 worst)
     - 0
     - not judged
     - not routed
     - not routed
     - 7,093 (synthesis)
     - 47,054 (synthesis)
   * - 02 first route
     - routed, ECO
     - +39
     - 0
     - +10
     - 0
     - 0
     - 8,519
     - 53,107
   * - 03 first sign-off
     - sign-off (failed ir)
     - +50 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 8,519
     - 53,107
   * - 04 grid over the two-clock RAMs
     - sign-off PASS
     - +50.5 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 1 (global route)
     - 0
     - 8,550
     - 53,179
   * - 05 equivalence with registers paired
     - global placement
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - 7,102 (synthesis)
     - 46,923 (synthesis)
   * - 06 channel under the two-clock RAMs (trial E kept)
     - routed, ECO, sign-off timing and IR
     - +36.1 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 8,543
     - 53,174
   * - 07 release 1.0
     - sign-off PASS, recorded and released
     - +36.1 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 8,543
     - 53,174
   * - 08 release 1.1 patch
     - sign-off PASS with --record after two configuration fixes (working build)
     - +35.9 (sign-off)
     - 0
     - +7.2 (sign-off)
     - not run (incremental)
     - 0
     - 8,633
     - 54,147
   * - 09 release 1.1 from a clean checkout
     - sign-off PASS, then recorded and released
     - +35.9 (sign-off)
     - 0
     - +7.2 (sign-off)
     - not run (incremental)
     - 0
     - 8,633
     - 54,147
   * - 10 release 1.2 metal-only change
     - sign-off PASS with --record (working build)
     - +35.9 (sign-off)
     - 0
     - +7.2 (sign-off)
     - not run (44 nets routed in a scratch layout)
     - 0
     - 8,633
     - 54,147
   * - 11 release 1.2 from a clean checkout
     - sign-off PASS, then recorded and released
     - +35.9 (sign-off)
     - 0
     - +7.2 (sign-off)
     - not run (44 nets routed in a scratch layout)
     - 0
     - 8,633
     - 54,147
   * - 12 timing study at 0.8417 ns (release 1.2 netlist)
     - global route
     - +24.8
     - 0
     - +10.0
     - 1 edge
     - not routed
     - 8,663
     - 54,270
   * - 13 grid candidates (release 1.2 netlist)
     - sign-off ir and slack of two routed candidates
     - +31.2 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 1 edge
     - 0
     - 8,728
     - 55,000
   * - 14 layouts of release 2.0 (E kept)
     - routed, ECO
     - +13.3
     - 0
     - +10.1
     - 0
     - 0
     - 8,963
     - 55,559
   * - 15 release 2.0 sign-off
     - sign-off PASS with --record (working build)
     - +18.4 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 8,963
     - 55,559
   * - 16 release 2.0 from a clean checkout
     - sign-off PASS, then recorded and released
     - +18.4 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 8,963
     - 55,559
   * - 17 power study of release 2.0
     - sign-off power check of release 2.0, rebuilt
     - not judged
     -
     - not judged
     -
     -
     - 8,963
     - 55,559
   * - 18 layouts of release 2.1 (G kept)
     - routed, ECO
     - +37.7
     - 0
     - +10.1
     - 1 edge at its adjusted capacity
     - 0
     - 8,961
     - 54,974
   * - 19 release 2.1 sign-off
     - sign-off PASS with --record (working build)
     - +29.7 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 1 edge at its adjusted capacity
     - 0
     - 8,961
     - 54,974
   * - 20 release 2.1 from a clean checkout
     - sign-off PASS, then recorded and released
     - +29.7 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 1 edge at its adjusted capacity
     - 0
     - 8,961
     - 54,974
   * - 21 first synthesis of the 2160p30 derivative
     - synthesis
     - +12 (synthesis estimate)
     - 0
     - not judged
     - not routed
     - not routed
     - 6,265 (synthesis)
     - 40,894 (synthesis)
   * - 22 floorplan and placement of the derivative (6 threads)
     - routed, ECO
     - -44.6 placed, +40.7 after the ECO stage
     - -2,404 placed, 0 after the ECO stage
     - +10.1
     - 0 at global route, 1 edge after its repairs
     - 0
     - not recorded
     - 47,023
   * - 23 first full pass and sign-off of the derivative
     - sign-off, 28 passed, record open
     - +41.4 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 5 edges one track over their adjusted capacity
     - 0
     - 7,641
     - 47,193
   * - 24 release 2.1 rebuilt from main and from its commit
     - sign-off PASS (release worktree)
     - +29.7 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 1 edge at its adjusted capacity
     - 0
     - 8,961
     - 54,974
   * - 25 power grid and global route of the derivative (nine layouts)
     - routed, ECO
     - +53.1 (chosen layout)
     - 0
     - +10.1
     - 0 on every layer (chosen layout; 1 to 16 edges in five of the others)
     - 0
     - 7,610
     - 46,843
   * - 26 sign-off and record of the derivative
     - sign-off PASS with ``--record``
     - +58.9 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 7,610
     - 46,843
   * - 27 release 3.0 from a clean checkout
     - sign-off PASS (both levels, ``--record``, ``--release``)
     - +58.9 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 7,610
     - 46,843
   * - 28 read latency that keeps the window rate (bench, both levels)
     - RTL simulation
     - not a layout run
     -
     -
     -
     -
     -
     -
   * - 29 top-level trial of the released views (both levels)
     - trial routed, 1,004 of 1,050 and 1,036 of 1,078 crossing nets straight
     - not a layout run
     -
     -
     - M7 7,880 (3.0) and 8,484 (2.1) in the trial's top
     - 124 and 117 in the trial's top
     -
     -
   * - 30 top-level trial of the views of releases 3.0.1 and 2.1.1
     - trial routed, every crossing net straight, every supply pin joined; port hold through the models open
     - not a layout run
     -
     -
     - 0 in the trial's top
     - 0 in the trial's top
     -
     -
   * - 31 releases 3.0.1 and 2.1.1 from a clean checkout
     - sign-off PASS (both levels, ``--release``); trial and view check open on port hold
     - +58.9 and +29.7 (sign-off)
     - 0
     - +9.6 and +8.5 (sign-off)
     - 0 (3.0.1), one edge (2.1.1)
     - 0
     - 7,610 and 8,961
     - 46,843 and 54,974
   * - 32 reset crossings mended, new layouts of both levels
     - sign-off PASS (both levels, ``--record``); trial and view check open on port hold
     - +45.8 and +14.3 (sign-off)
     - 0
     - +9.7 and +9.6 (sign-off)
     - 0 (3.0.2), three edges (2.1.2)
     - 0
     - 7,662 and 8,997
     - 47,427 and 55,499
   * - 33 releases 3.0.2 and 2.1.2 from a clean checkout
     - sign-off PASS (both levels, ``--release``); trial and view check open on port hold
     - +45.8 and +14.3 (sign-off)
     - 0
     - +9.7 and +9.6 (sign-off)
     - 0 (3.0.2), three edges (2.1.2)
     - 0
     - 7,662 and 8,997
     - 47,427 and 55,499
