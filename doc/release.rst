Tuxford-SRU releases
====================

Releases 3.0.2 and 2.1.2
------------------------

Releases 3.0.2 (``tuxford_sru_2160p30``) and 2.1.2 (``tuxford_sru_2_1``) mend three faults of releases 3.0.1 and 2.1.1 in the reset crossings and in the constraints of the crossings, with a new layout of each product (run 32). Both come from commit 45120ca, and their final DEFs have the SHA-256 458edcd74eae0b09141302f70892aa57a251d495b9fd00ed823fa559381863b8 (release 3.0.2) and b77948f3a4b02a33c97613a27709a1720ddfeaaa0e8428a7afd63c9f583726ac (release 2.1.2). Pins, outlines, feed points, the window schedule and the port behaviour outside resets are unchanged, but every view (netlist, parasitics, timing models, GDS) comes from the new layouts and must be taken again.

What changed, and why:

- A core reset alone set ``desc_error`` for one cycle. The synchronizer of the fabric's running state was cleared by the unregistered core reset, a cycle before the descriptor unit entered its reset from the registered copy, and the unit took the fall as a fabric reset. The synchronizers of the other domain's running and ready reports are now cleared by the synchronizer output and its registered copy together, so from the edge that raises the logic's reset, and are released with the synchronizer output, so the recovery after a reset keeps its length. ``window_reset`` and ``link_reset`` now change only at clock edges.
- ``axi_rd_rready`` fell for one cycle when the fabric side saw a core reset with the read FIFO's write pointer at 64 modulo 128, because the reset cleared the read pointer's synchronizer at once and the write pointer only at the next edge. Each FIFO now reads as not full on its write side and empty on its read side while the reset of that side is asserted, and each request crossing neither sends nor takes a request while its own side's reset is asserted, which closes the same gap in the crossings of the request payloads.
- The paths from ``core_clk`` into ``fabric_clk`` were bounded by 1,250 ps, longer than the time between two changes of a Gray pointer launched on ``core_clk``. The crossings between the clocks are now bounded in both directions by the core period, 0.8417 ns or 0.962 ns. The reset inputs keep the period of the domain that they enter.
- The bench checks ``desc_error`` through core resets alone and sweeps core resets over the count of words written into the read FIFO. Both checks fail on the RTL of releases 2.1.1 and 3.0.1 (testbench document).
- In the derivative, a memory clock gate whose estimated slew stays above 40 ps where it hangs in the tree takes a buffer of its own at its net's driver. Without it, two gates on a branch net of run 32's first layout gave 64.7 ps of clock slew at SS against 60 ps. The three-pipeline level keeps its limit of 45 ps, and no gate reached it.
- The interface document states the slowest ``core_clk`` (2.0 ns), when a clear-error packet acts, the W beats after their AW, the address wrap of output rows, what read latency counts, the bounds of the waits at ``desc_ready`` and of the recovery after a reset, and that the AXI slaves must be reset with ``fabric_rst_n``.

Figures of run 32, against those of releases 3.0.1 (run 26) and 2.1.1 (run 19):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0.2
     - Release 3.0.1
     - Release 2.1.2
     - Release 2.1.1
   * - Setup at SS, ``core_clk``
     - +45.8 ps
     - +58.9 ps
     - +14.3 ps
     - +29.7 ps
   * - Hold at FF
     - +9.7 ps
     - +9.6 ps
     - +9.6 ps
     - +8.5 ps
   * - Worst crossing between the clocks at SS, against its bound
     - +625.7 ps of 962 ps
     - not bounded by the core period
     - +632.7 ps of 841.7 ps
     - not bounded by the core period
   * - Shift setup at SS
     - +779.0 ps
     - +726.2 ps
     - +636.1 ps
     - +674.6 ps
   * - Static drop, VDD and VSS
     - 1.86% and 1.87%
     - 1.85% and 1.84%
     - 1.83% and 1.81%
     - 1.89% and 1.84%
   * - Power at the workload
     - 54.6 mW
     - 54.7 mW
     - 71.0 mW
     - 70.5 mW
   * - Placed cells, SLVT share
     - 47,427, 1.72%
     - 46,843, 3.68%
     - 55,499, 7.06%
     - 54,974, 7.05%
   * - Global-route overflow
     - none
     - none
     - three gcell edges one track over their adjusted capacity
     - one gcell edge

The release run (run 33) built and signed off both levels from a fresh clone of commit 45120ca with an empty build folder in one ``make signoff`` of 70 minutes. Both final DEFs are run 32's byte for byte, and both sign-offs ended in SIGNOFF PASS with the lock compared and the record checked (29 passed each). The own checks, the view checks' damaged cases, the trial's routing part and every damaged case of the trial passed, and every unit mutant was killed or proved equivalent. ``make signoff`` ended with an error only for the two items in ``signoff/pending``. The sign-offs with ``--release`` on the same build ended in SIGNOFF PASS at both levels (29 passed each). ``make release-layout RELEASE=3.0.2`` and ``RELEASE=2.1.2`` rebuilt each DEF from commit 45120ca and matched its SHA-256.

Known limitation of releases 3.0.2 and 2.1.2, as of releases 3.0.1 and 2.1.1: the hold of the inputs with the longest port wires reads up to 5.52 ps (release 3.0.2) and 2.56 ps (release 2.1.2) optimistic through the timing models in the trial (run 32), and the trial and the view check fail on it. It stays in ``signoff/pending``. The specification's Known limitations give the others.

Releases 3.0.1 and 2.1.1
------------------------

Releases 3.0.1 and 2.1.1 change only the hand-off views of releases 3.0 and 2.1, after the views were tried in a top built from them alone (runs 29 and 30). Both come from commit 00ba39b, and each keeps its product's final DEF byte for byte: 22ab7b86a37ad3a60197134174749ec095536d0135800118318021a1c59a67ae for release 3.0.1 (``tuxford_sru_2160p30``) and b4dc9a98955abe1e46c271c8c7ec0af74f794b16a7c6f899d0e725b030af645d for release 2.1.1 (``tuxford_sru_2_1``). The RTL, the constraints, the layout scripts and every sign-off figure of the layout are those of releases 3.0 (run 26) and 2.1 (run 19).

Views that changed, and why:

- Abstract. The M7 obstruction between two bands reached both band edges, and the technology keeps 0.072 um between a wire and a wide obstruction, so a top could not use the outer two tracks at a band's west edge and the outer one at its east edge. In the trial the released abstracts carried 1,004 of 1,050 (release 3.0) and 1,036 of 1,078 (release 2.1) crossing nets straight over the block, with M7 overflow and shorts along the band edges (run 29). The obstruction now ends at the block's outermost M7 shape on each side of a gap, 0.096 um or more from the band edge, and the view check holds both that every block M7 shape lies under it and that none of it lies within 0.072 um of a band edge. Pins, outline and the other layers' obstructions are unchanged.
- Timing models of the scan shift mode, ``tuxford_sru_shift_SS.lib``, ``_TT`` and ``_FF``, written from the shift constraints, in which ``test_mode``, ``scan_en`` and both resets are held and have no arcs. The functional models are unchanged.
- A generated table of the clock arrivals at the block's registers per corner, early, mean and late (``doc/generated/clock_arrival.rst`` and ``doc/generated/2160p30/clock_arrival.rst``), in place of the hand-typed tables. The integration notes now say how a top applies them: as source latency on copies of the clocks that only the port delays count from, late for the ``-max`` and early for the ``-min`` delays of inputs, swapped for outputs.

What the trial showed (run 30, ``make trial``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0.1
     - Release 2.1.1
   * - Margin of the top's die, of which the ring and stubs need
     - 2.880 um, 1.614 um
     - 2.880 um, 1.608 um
   * - Crossing nets straight over the block on M7
     - 1,050 of 1,050 (75 in each band)
     - 1,078 of 1,078 (75 in each whole band, 28 in the cut band)
   * - Supply pins joined by top metal of their own net
     - 318 of 318
     - 332 of 332
   * - Global-route overflow and detailed-route violations
     - none
     - none
   * - Port slack through the models against the block's own, SS and FF, both modes
     - every setup and output within tolerance, hold of 3 to 7 scan inputs up to 5.36 ps optimistic
     - every setup and output within tolerance, hold of 8 to 10 inputs up to 5.99 ps optimistic

Known limitation of releases 3.0.1 and 2.1.1, besides those of releases 3.0 and 2.1: the hold of the inputs with the longest port wires reads up to 6.0 ps optimistic through the timing models, because each model lumps the port's wire into its pin capacitance and also counts the wire's delay in its arcs. The trial and the view check fail on it, it stays in ``signoff/pending``, and ``make signoff`` ends with an error at both levels while the sign-off command passes. Section Timing at the boundary of the integration notes lists the ports and the margin that your top must add, or time them flat from the netlist and SPEF.


The release run (run 31) built and signed off both levels from a fresh clone of commit 00ba39b with an empty build folder in one ``make signoff`` of 73 minutes. Both final DEFs are the released ones byte for byte, and both sign-offs ended in SIGNOFF PASS with the lock compared (29 passed each), with the figures of runs 19 and 26. The own checks, the view checks' damaged cases, the trial's routing part and every damaged case of the trial passed, and every unit mutant was killed or proved equivalent. ``make signoff`` ended with an error only for the two items in ``signoff/pending``. The sign-offs with ``--release`` on the same build ended in SIGNOFF PASS for release 2.1.1 (29 passed) and SIGNOFF PASS (29 passed) for release 3.0.1. ``make signoff RELEASE=3.0.1`` and ``RELEASE=2.1.1`` rebuilt each DEF from commit 00ba39b, matched its SHA-256 and ended in SIGNOFF PASS.

Rebuilding a release
--------------------

Each release is rebuilt and signed off from its own release commit, in a git worktree under the build folder, by that commit's own make and configuration. The clone must have its full history.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Rebuild and check against the final DEF's SHA-256
     - Sign-off
   * - 3.0.2, reset crossings mended, new layout of the 2160p30 derivative
     - 45120ca
     - ``make release-layout RELEASE=3.0.2`` (458edcd7...)
     - ``make signoff RELEASE=3.0.2``
   * - 2.1.2, reset crossings mended, new layout of the 1080p60 product
     - 45120ca
     - ``make release-layout RELEASE=2.1.2`` (b77948f3...)
     - ``make signoff RELEASE=2.1.2``
   * - 3.0.1, views of the 2160p30 derivative
     - 00ba39b
     - ``make release-layout RELEASE=3.0.1`` (22ab7b86...)
     - ``make signoff RELEASE=3.0.1``
   * - 2.1.1, views of the 1080p60 product
     - 00ba39b
     - ``make release-layout RELEASE=2.1.1`` (b4dc9a98...)
     - ``make signoff RELEASE=2.1.1``
   * - 3.0, the 2160p30 derivative
     - 4bed9fd
     - ``make release-layout RELEASE=3.0`` (22ab7b86...)
     - ``make signoff RELEASE=3.0``
   * - 2.1, 1,188 MHz at lower power
     - 9466c09
     - ``make release-layout RELEASE=2.1`` (b4dc9a98...)
     - ``make signoff RELEASE=2.1``
   * - 2.0, 1,188 MHz
     - c3fef61
     - ``make release-layout RELEASE=2.0`` (de617402...)
     - ``make signoff RELEASE=2.0``
   * - 1.2, 1,039.5 MHz, write-master recovery in metal
     - 2c02672
     - ``make release-layout RELEASE=1.2`` (6117a17b...)
     - ``make signoff RELEASE=1.2``, which also checks the committed abstract ``views/release_1_2/`` against the rebuild
   * - 1.1, refinement thresholds by functional patch
     - 3c00a19
     - ``make release-layout RELEASE=1.1`` (27e5bdb9...)
     - ``make signoff RELEASE=1.1``
   * - 1.0
     - 75a1771
     - ``make release-layout RELEASE=1.0`` (504ced27...)
     - ``make signoff RELEASE=1.0``

``SIGNOFF_FLAGS`` passes through to the release's own ``make signoff``. The figures of each release are in its section below, and the runs table names the run that made each.

Release 3.0
-----------

Release 3.0 is the two-pipeline derivative of the block, for SoCs that upscale 1080p30 to 2160p30. It is built from the same RTL as release 2.1 with ``SRU_PIPELINES`` = 2 and runs ``core_clk`` at 0.962 ns (1,039.5 MHz). It takes one window every 4,224 cycles, 246,094 windows/s against the 244,800 that 1080p30 needs, and gives release 2.1's results at the ports bit for bit, in an outline of its own of 197.640 x 141.210 um. Its sign-off configuration is ``tuxford_sru_2160p30``, with the locked limits of ``signoff/tuxford_sru_2160p30.limits.toml``, and ``make LEVEL=2160p30`` builds it in ``build/2160p30/``.

Release 3.0 is built from commit 4bed9fd. Its layout was closed in the working build (run 25, on commit 5724d8b) and signed off there (run 26): the whole sign-off passed 28 checks with only the record open, for want of the derivative's row in ``runs/signoff.csv``, and then the sign-off with ``--record`` on the same layout wrote that row and ended in SIGNOFF PASS (28 passed). From a clean clone of commit 4bed9fd with an empty build folder (run 27), one ``make signoff`` built and signed off both levels with their views, own checks and view checks and ran the unit mutants, each level ending in SIGNOFF PASS (29 passed). The derivative's sign-off with ``--record`` then ended in SIGNOFF PASS (28 passed) and left ``runs/signoff.csv`` unchanged, and the release run with ``--release`` ended in SIGNOFF PASS (29 passed, nothing open). ``make signoff RELEASE=2.1`` in the same checkout rebuilt release 2.1's final DEF and ended in SIGNOFF PASS (28 passed). The final DEF is the working build's, byte for byte, SHA-256 22ab7b86a37ad3a60197134174749ec095536d0135800118318021a1c59a67ae. The figures below are those of run 26, which run 27 repeated, and of run 25 for the layout.

Why: a 1080p30 source needs half the window rate of 1080p60, so the third FFT pipeline and the 1,188 MHz clock of release 2.1 are more than it needs. One forward pipeline that transforms both tiles of a window in turn takes 40,894 cells at synthesis against release 2.1's 48,765, fits a die 5.5% smaller, and draws 54.7 mW at its workload against release 2.1's 70.5 mW.

What changed, against release 2.1:

- The pipeline count is the define ``SRU_PIPELINES`` (2 or 3). With two, pipeline 0 transforms the previous and then the current tile in two passes of 2,112 cycles, pipeline 1 is the inverse, and the window sequencer spaces windows by 4,224 cycles with counters wide enough for it. A spectrum buffer writes the previous tile's spectrum into a spectrum RAM, which takes the place of the second forward pipeline's transpose RAM, and reads it back in lockstep with the current tile's (specification, section Two-pipeline derivative). The three-pipeline netlist stays release 2.1's byte for byte.
- The constraints take the core period from the level, so the crossings and reset inputs into ``core_clk`` are bounded by 0.962 ns.
- The outline is derived from the first synthesis (run 21), frozen at the RTL freeze after run 23 and locked as the goal on ``die_area_um2`` (27,908.0 to 27,909.5 um2). Transpose RAM 0, the spectrum RAM and transpose RAM 1 form the north row, the tile row keeps release 2.1's 7.63 um above the south edge, and the pins of release 1.2's abstract keep their edges, layers, shapes and order but are spread over the shorter edges. The grid has 25 interior M6 straps and four M7 straps per rail in each gap between the reserved bands.
- The macro placement steps a macro east until no M5 strap pair straddles the edge of its grid halo, so that the grid keeps the via stacks of every strap to the rails beside the macro. Pipeline 0, the spectrum buffer and the spectrum RAM's wrapper are placed in the column between transpose RAM 0 and the spectrum RAM, whose pins both face it, and the clock-tree step releases the column (specification, section Outline of the derivative). Release 2.1's floorplan and grid are unchanged.
- The bench takes its rate goal from the design file and resets the block between a window's two passes, and the unit benches of the FFT pipeline, the control and the window sequencer run with two pipelines beside the spectrum buffer's own bench and mutants.
- The views are written from the derivative's layout at 0.962 ns into ``build/2160p30/views/``, and the integration tables into ``doc/generated/2160p30/`` (integration notes, section Release 3.0.2). The view checks also hold the constraints' core period to the level's and each model's minimum period to its clock's. The comparison with release 1.2's abstract does not apply, because the outline differs by design.

Not changed: the ports, the packet formats, the AXI behaviour, the results, the reset rules and lengths, the port budgets, the macro types and the gated macro clocks.

Figures of run 26
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 26)
     - Release 2.1 (run 19)
   * - ``core_clk`` period
     - 0.962 ns
     - 0.8417 ns
   * - Setup at SS (worst of all groups, ``core_clk``, ``fabric_clk``), hold at FF
     - +58.9 ps, +59.5 ps, +161.6 ps; +9.6 ps
     - +29.7 ps, +41.4 ps, +324.3 ps; +8.4 ps
   * - Scan shift, setup at SS and hold at FF
     - +726.2 ps, +9.6 ps
     - +674.6 ps, +8.4 ps
   * - ``core_rst_n`` to ``desc_ready``, ``fabric_rst_n`` to the AXI handshakes
     - +58.9 ps, +268.7 ps
     - +29.7 ps, +336.2 ps
   * - Power at the workload
     - 54.7 mW (39.0 mW in the macros)
     - 70.5 mW (43.0 mW in the macros)
   * - Static drop, VDD and VSS
     - 1.85%, 1.84%
     - 1.89%, 1.84%
   * - Window rate
     - 4,224 cycles
     - 2,112 cycles
   * - Die
     - 197.640 x 141.210 um, 27,908.7 um2
     - 203.418 x 145.260 um, 29,548.5 um2
   * - Cells, synthesized and placed
     - 40,894 and 46,843 (806 spare cells)
     - 48,765 and 54,974 (962 spare cells)
   * - SLVT share, clock slew, port skew
     - 3.68%, 53.5 ps, 10.1 ps on ``core_clk`` and 10.9 ps on ``fabric_clk``
     - 7.05%, 58.1 ps, 12.6 ps
   * - Coverage, mutants
     - 99.9% of lines, 98.2% of branches; 30 of 30 (2 more proved equivalent), 20 of 20 in control
     - 100% of lines, 98.5% of branches; 30 of 30, 19 of 20 in control
   * - DRC, LVS, global-route overflow
     - clean, clean, none on any layer (run 25)
     - clean, clean, one edge one track over its adjusted capacity
   * - Views against the flat timing, SS and FF
     - 0.4 ps optimistic to 13.4 ps pessimistic, and 0.3 ps optimistic to 7.1 ps pessimistic (views of run 25's layout)
     - on the safe side by at most 12.4 ps and 7.4 ps (run 07)

The first full pass (run 23) also passed 28 checks, but two faults of its layout stood. Its grid had dropped the V2 to V4 via stacks of the VSS M5 strap at x 40.140 um on 158 rails west of transpose RAM 0, because the macro's grid halo began inside that strap, and the rails beside the macro drew their current from the next strap. Its global route ended with 5 gcell edges one track over their adjusted capacity on M6 at transpose RAM 0's pin edge, where pipeline 0's nets crossed the macro to reach its pins. In run 25 transpose RAM 0 stands 0.362 um further east and all 11,745 crossings of the M5 straps with their rails hold a via stack, which the floorplan check now requires. The column keeps pipeline 0 with the spectrum buffer and the spectrum RAM's wrapper between transpose RAM 0 and the spectrum RAM, and global route ends with no overflow on any layer. Setup at SS gained 17.5 ps and hold at FF 0.6 ps, and the port skew on ``core_clk`` fell from 16.3 to 10.1 ps.

Five margins moved the other way, each still inside its limit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 26
     - Limit
     - Cause
   * - Static drop per rail
     - 1.53% (10.7 mV) on VDD and VSS
     - 1.85% (13.0 mV) on VDD, 1.84% (12.8 mV) on VSS
     - 3%
     - The worst drop of each rail now lies at clock buffers in pipeline 0's column, which packs pipeline 0's cells denser than the die average.
   * - Port skew on ``fabric_clk`` at SS
     - 10.4 ps
     - 10.9 ps
     - 62.5 ps
     - not analysed
   * - Clock slew, own check at every tree pin
     - 52.6 ps
     - 53.5 ps (SS, at ``clkbuf_2_1__f_fabric_clk/A``)
     - 60 ps
     - not analysed
   * - SLVT share
     - 1.00%
     - 3.68% (1,724 of 46,843 logic cells)
     - 28%
     - Global placement swaps cells on the core paths to SLVT in both runs (1,274 and 1,650). In run 23 the reset path to ``desc_ready`` missed by 4.3 ps after the tree, so the repair after the tree resized the whole design and set 945 of them back to LVT. In run 26 no endpoint failed after the tree and the SLVT cells stayed, 1,629 of them on ``core_clk`` paths in the fusion, the cross-power unit, both FFT multipliers and the candidate test (run 26 record).
   * - ``fabric_clk`` setup at SS
     - +326.7 ps
     - +161.6 ps
     - slack >= 0
     - The same repair. The read master's ``row_address`` adder (``row_address[5]`` to ``row_address[31]``) is as synthesized and all LVT in run 26, while in run 23 global placement had made its carry chain SLVT and the repair after the tree rebuilt the 12 gates after it into 8 (+439.1 ps there). Placement, wires and clock arrivals did not change on it (run 26 record).

Known limitations of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limitations of release 2.1 hold for release 3.0 as well, with the figures of run 26. New or changed:

- The column holds pipeline 0 and the spectrum unit only. The cross-power unit is left to global placement, which splits it between the west of transpose RAM 0 and the east of the spectrum RAM, so its nets cross both macros. Each layout of run 25 is one placement at 8 threads, and its variants with further columns overflowed on M6 over other macros, so the floorplan stays near the edge of M6's capacity there.
- The rate margin is 0.53%. A core latency above 61 cycles would stretch each window by 64 cycles, which the margin cannot take.
- The bench's latency runs kept the rate at 1,900 ns of read latency and missed it at 2,090 ns (run 28), with the workload alone, no gaps between bursts and no stalls on the write port.
- Two lines of the window function, the load of its current-word register, are never reached with two pipelines and stay uncovered. Synthesis removes the register and its gate (specification, section Size of the derivative).
- The place of the resets between passes and the accesses of the spectrum RAM are checked only by the monitors that ``make check-bench-reset`` binds into the bench, from RTL with two pipelines, and not by the sign-off's runs. A spectrum mixed inside pipeline 0 with the passes on time is still not seen (testbench document, section Listed misses).
- The views have the file, macro, library and cell names of release 2.1's, so a top must read the views of one product only.
- Every figure that touches an SRAM macro, the power and the drop among them, is an estimate at SS and FF, as in release 2.1.

Release 2.1
-----------

Release 2.1 is the 1,188 MHz grade of release 2.0 at lower power: the same function, ``core_clk`` period of 0.8417 ns, outline, signal and supply pins and feed points, with every limit of the 1,188 MHz grade held, and 70.5 mW at the workload against release 2.0's 96.1 mW, under the goal of 86.0 mW. Its sign-off configuration is ``tuxford_sru_2_1``, which adds the power goal to the limits of the grade. It is a new layout built from RTL. Release 2.1 is built from commit 9466c09. Run 19 signed it off in the working build, and run 20 built it from a clean clone of that commit with an empty build folder: ``make signoff``, then ``--record`` and ``--release`` on the same build, each ended in SIGNOFF PASS with the lock compared, and the final DEF is the same, byte for byte, as run 19's. In the same checkout ``make signoff RELEASE=2.0`` rebuilt release 2.0 from its commit and signed it off.

Why: the macros' Liberty charges every edge of a clock pin, whatever the enable, and every macro clock of release 2.0 ran ungated. The power study of release 2.0's final layout (run 17) found 33.1 of its 96.1 mW in the eleven macro clock pins, whose access enables are set in 6 to 57% of the cycles, and estimated 24.4 mW of saving from gating them. Leakage is 1.3% of the power and 93% of it the macros', so no threshold class was moved.

What changed, against release 2.0:

- Each RAM wrapper drives each macro clock pin through the ``clock_gate`` wrapper, enabled by the access enable of that port: the chip enable of the single-port RAMs, the write and read enables of the two-clock RAMs, each in its own clock. The read registers of every RAM take the macro output only in the cycle after an access, behind a gate of their own. ``scan_en`` opens every gate in scan shift (specification, section Gated macro clocks).
- Registers that the study found holding their data get clock gates: the descriptor unit's 64-bit held beat is clocked only with an accepted beat, and the AXI masters' burst records by their address gates.
- The FFT multiplier stages hold only the register bits that reach the product. Synthesis had removed 228 unread bits of them, which left the paired equivalence proof of release 2.0 undecided. The proof is paired again by default.
- The clock scripts find each macro clock pin through its gate and hang the gate above the nearest register leaf, raising it while the macro is clocked 10 ps or more after the mean register arrival at SS; a gate whose raise would leave too much slew at its clock pin gets a buffer of its own at the upper net's driver. Each gate drives the ``BUFx12f`` that stays at the pin. The tile RAMs' read register gates are hung the same way, because those registers launch the slot select (run 18).
- The floorplan keeps global placement out of the pockets above the register files and a 6 um band in front of their pin edges, and holds the tile fetch and the read FIFO's read registers in a region in front of the read FIFO's pin edge (run 18).
- The unit benches check that every unit takes a RAM read result exactly in the cycle after the read register loads, a bench of the three RAM wrappers covers the gated clocks, and the four-state check shows every clock gate's enable known after reset. The three unit mutants that survived in release 2.0 are killed or proved, and ``make signoff`` runs the unit mutants.

Not changed: the grid, the macro places, the pins, the feed points, the window schedule and every control latency at the ports.

Figures of run 19
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 19)
     - Release 2.0 (run 15)
   * - ``core_clk`` period
     - 0.8417 ns
     - 0.8417 ns
   * - Setup at SS (worst of all groups, ``core_clk``, ``fabric_clk``), hold at FF
     - +29.7 ps, +41.4 ps, +324.3 ps; +8.4 ps
     - +18.4 ps, +18.4 ps, +320.3 ps; +8.3 ps
   * - Scan shift, setup at SS and hold at FF
     - +674.6 ps, +8.4 ps
     - +662.5 ps, +8.3 ps
   * - ``core_rst_n`` to ``desc_ready``, ``fabric_rst_n`` to the AXI handshakes
     - +29.7 ps, +336.2 ps
     - +45.4 ps, +348.6 ps
   * - Power at the workload
     - 70.5 mW (43.0 mW in the macros)
     - 96.1 mW (67.4 mW in the macros)
   * - Static drop, VDD and VSS
     - 1.89%, 1.84%
     - 2.64%, 2.60%
   * - Window rate
     - 2,112 cycles
     - 2,112 cycles
   * - Cells, synthesized and placed
     - 48,765 and 54,974 (962 spare cells)
     - 48,352 and 55,559 (936 spare cells)
   * - SLVT share, clock slew, port skew
     - 7.05%, 58.1 ps, 12.6 ps
     - 4.41%, 53.5 ps, 8.9 ps
   * - Coverage, mutants
     - 100% of lines, 98.5% of branches; 30 of 30, 19 of 20 in control
     - the same
   * - DRC, LVS, global-route overflow
     - clean, clean, one edge one track over its adjusted capacity
     - clean, clean, none

Known limitations of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every limitation of release 2.0 below still holds, with the figures of run 19, except those that release 2.1 closes: the three surviving unit mutants and the equivalence with the registers settled rather than paired. New or changed (specification, section Known limitations):

- Global route ends with one gcell edge one track over its adjusted capacity, with free tracks left on it, in the channel under the write FIFO's south corner; detailed routing is clean. Release 2.0 had none.
- The worst clock pin has 58.1 ps of slew at SS against 60 ps, at transpose RAM 1's gate.
- Three unit mutants rest on narrow grounds: two are proved without effect only under the conditions that the units' callers keep, and one is killed only by a trace comparison in reset, which about 40% of the bench's reset runs reach. The write master's mutant that writes a burst record on every edge of the address gate is proved without effect only with ``scan_en`` at 0.
- The power figure rests on the macro Liberty's flat energy per clock edge and on the workload's activity; an idle block draws less, a busier one more.
- The drop is 1.89% and 1.84% against 3%, so the thin margin of release 2.0 is gone.

Release 2.0
-----------

Release 2.0 is the 1,188 MHz grade of the block: the function of release 1.2, in the same outline (203.418 x 145.260 um) with the same pins, signal and supply alike, closed at a ``core_clk`` of 0.8417 ns, eight times the 148.5 MHz pixel clock, on a new layout built from RTL. Every other target of the specification is unchanged, and its sign-off configuration is ``tuxford_sru_1188``. Release 2.0 is built from commit c3fef61. Run 15 signed it off in the working build, and run 16 built it from a clean clone of that commit with an empty build folder: ``make signoff``, then ``--record`` and ``--release`` on the same build, each ended in SIGNOFF PASS with the lock compared, and the final DEF is the same, byte for byte, as run 15's. In the same checkout ``make signoff RELEASE=1.2`` rebuilt release 1.2 from its commit and signed it off. At 2,112 cycles a window it sustains 562,500 windows/s, 15% above what 1080p60 needs. Release 1.2 stays the 1,039.5 MHz product.

Why: the SoC's faster grade clocks its picture processor at eight times the pixel clock and takes the same block in the same place. At 0.8417 ns the register paths of release 1.2 lose 120 ps against 0.962 ns. The timing study of release 1.2's netlist at the new period (run 12) sorted the failing endpoints into classes, and every RTL change of release 2.0 names the class that calls for it.

What changed, against release 1.2:

- ``main`` holds release 1.2's function: the write-master patch is folded into ``rtl/axi_write_master.sv`` and the bench and unit patches into ``tb/``, whose four bench files equal the locked bench of release 1.2. The copy, patch and metal targets of releases 1.1 and 1.2 are gone. Releases 1.0, 1.1 and 1.2 are rebuilt from their release commits in worktrees under the build folder, each checked against the full SHA-256 of its final DEF, and ``make signoff RELEASE=1.2`` (or 1.1, 1.0) signs each off by its own commit's configuration.
- The twiddle multipliers of the FFT pipelines take three cycles, and the span-16 and span-8 stages register the twiddle table's output (classes FFT twiddle lookup, partial products and sums). The core latency of each pipeline rises from 43 to 46 cycles, inside the bound of 47 that keeps ``FFT_LATENCY`` at 48, so the window schedule does not change (specification, section Rate).
- The candidate test registers each tile word before its interpolation, and the window sequencer holds the peak set under test in registers (class test select to candidate test). The candidate test takes one cycle more, and a window's ``desc_done`` comes 0 to 2 cycles later. Every control latency at the ports is as before.
- The constraints bound each crossing and each reset input by the period of the domain that it enters: 0.8417 ns into ``core_clk`` and 1.25 ns into ``fabric_clk``.
- The grid gains interior M6 straps halfway between the fed ones, which stop at the core edge and add no supply pin, and the tree step moves each clock buffer and clock gate beside an M5 strap of its row (run 13). Spare gate clusters are placed as in release 1.1, with no spare flip-flop.
- The read latency that keeps the rate falls from about 1 us to about 0.85 us (interface, section AXI read master). Run 28 measured it on release 2.1's three-pipeline level: the rate held at 850 ns and fell at 935 ns.

Not changed: the cross-power unit. Its CORDIC and product classes failed at synthesis and at global placement, and the layout closes them: the worst setup path of release 2.0 runs in the cross-power product with +30.3 ps. A carry select in the CORDIC iterations was tried and taken out again, because its layout ended global route with three overflowing gcell edges (run 14).

Figures of run 15
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 15)
     - Release 1.2 (run 10)
   * - ``core_clk`` period
     - 0.8417 ns
     - 0.962 ns
   * - Setup at SS (``core_clk``, ``fabric_clk``), hold at FF
     - +18.4 ps, +320.3 ps; +8.3 ps
     - +35.9 ps, +379.7 ps; +7.2 ps
   * - Scan shift, setup at SS and hold at FF
     - +662.5 ps, +8.3 ps
     - +784.6 ps, +7.2 ps
   * - ``core_rst_n`` to ``desc_ready``, ``fabric_rst_n`` to the AXI handshakes
     - +45.4 ps, +348.6 ps
     - met under a bound of 0.962 ns
   * - Static drop, VDD and VSS
     - 2.64%, 2.60%
     - 2.96%, 2.93%
   * - Power at the workload
     - 96.1 mW (67.4 mW in the macros)
     - 88.0 mW (63.8 mW in the macros)
   * - Window rate
     - 2,112 cycles
     - 2,112 cycles
   * - Cells, synthesized and placed
     - 48,352 and 55,559 (936 spares)
     - 46,768 and 54,147 (962 spares)
   * - SLVT share, clock slew, port skew
     - 4.41%, 53.5 ps, 8.9 ps
     - 2.23%, 48.2 ps, 10.7 ps
   * - Coverage, mutants
     - 100% of lines, 98.5% of branches; 30 of 30, 19 of 20 in control
     - the same
   * - DRC, LVS, global-route overflow
     - clean, clean, none
     - clean, clean, not reported

Known limitations of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every limitation of release 1.2 below still holds, with the figures of run 15 in place of run 10's, except the spare cluster that release 1.2 used up: release 2.0's 36 clusters are all free. New or changed (specification, section Known limitations):

- The drop is 2.64% and 2.60% against 3%. It rests on the interior M6 straps and on the clock buffers beside an M5 strap of their row, and the interior straps take M6 tracks that global route needs at the pin edge of the read FIFO's RAM.
- Three unit mutants of the candidate test and the window sequencer survive their benches and are not proven to have no effect at the ports.
- The locked bench's errors run depends on the absolute timing of a window, so a later latency change can fail it with no fault in the design.
- The fusion reads the slot select unregistered, and ``core_rst_n`` reaches ``desc_ready`` through gates alone; both meet in the layout, the reset path only from the tree on.
- ``main`` no longer holds the release 1.1 and 1.2 copy, patch and metal targets; those releases are rebuilt and signed off from their own commits.
- The equivalence of the placed netlist with the RTL lets the registers settle freely; paired one to one it ends undecided, because synthesis removes unread register bits of the new multiplier stages.

Release 1.2
-----------

Release 1.2 of the block changes how the write master takes a write response that no burst awaits. It is made in metal alone on the routed layout of release 1.1, with 17 of the spare gates that release 1.1 placed: no cell is added, removed, resized or moved, and only the masks of M1 to M4 and V1 to V3 change (run 10). Release 1.2 is built from commit 2c02672. The change was made and signed off in the working build (run 10). Run 11 built it from a clean clone of commit 2c02672 with an empty build folder: ``make signoff`` rebuilt release 1.0 and release 1.1 (the release 1.1 DEF matched its full SHA-256), made the change in metal, wrote the views and ran the whole sign-off of ``tuxford_sru_1_2``, which ended in SIGNOFF PASS with 31 checks, the lock among them. On the same build the sign-off with ``--record`` and then the release run with ``--release`` ended in SIGNOFF PASS. The project's own checks, the view checks, the views comparison, the proof test, the integration tables and the spare table passed in each run. The final DEF is the same, byte for byte, as that of run 10.

Why: in release 1.1 a response that arrived while no burst awaited one still advanced the response pointer past the bursts that had been issued. The count of bursts awaiting a response then wrapped, and no further burst was loaded until a fabric reset. With SLVERR or DECERR this set ``desc_error``; with OKAY the block silently stopped writing output tiles, which froze the TV's picture until software reset the fabric domain. Late responses to bursts that a reset had cut off, taken just after that reset, had the same effect.

What release 1.2 does (interface, section Write responses): a response is stray when no burst whose last beat has been presented awaits one. A stray response is still accepted, is matched to no burst, completes no window and sets ``desc_error`` whatever its ``bresp``, with the timing of an error response. While the fabric side drains after a reset, up to its ready report, a stray response is dropped without an error. An early response while a burst's last beat waits for ``axi_wr_wready`` counts for that burst, as in release 1.1.

What changed, against release 1.1:

.. list-table::
   :header-rows: 1

   * - Part
     - Change
   * - RTL
     - ``axi_write_master`` only, as ``eco/1_2/axi_write_master.patch``: a response counts only while the response pointer is below the data pointer, and a stray one is an error event. No register and no port is added. ``main`` keeps the release 1.1 RTL, so that ``make patch`` rebuilds release 1.1.
   * - Benches
     - as ``eco/1_2/bench.patch``: stray OKAY and SLVERR responses between windows, in the middle of a window, back to back, early before and while a last beat waits, in the first cycle after the ready report of a core and of a fabric reset, and late responses with both resets released, all inside the existing twelve runs; as ``eco/1_2/unit.patch``: a unit bench of the write master and its mutants
   * - Layout
     - 17 spare gates of cluster 3 connected, 15 load pins moved, 44 nets routed again on M2 to M4; every cell, the clock tree and all wiring on M5 to M7 as in release 1.1
   * - Sign-off
     - a configuration of its own, ``signoff/tuxford_sru_1_2.toml``, with the same locked limits, the patched copy's design description and synthesis, a frozen table against release 1.1's layout that holds M5 to M7 and V4 to V6, and a fault that puts the release 1.1 write master back
   * - Views and tables
     - written again from the release 1.2 layout; the abstract and the constraints are the same as release 1.1's (integration notes, section Hand-off views)

Figures of run 10
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, run 10
     - Release 1.1, run 09
   * - Setup slack at SS (``core_clk``, ``fabric_clk``, shift mode)
     - +35.9, +379.7, +784.6 ps
     - the same
   * - Hold slack at FF (``core_clk``, ``fabric_clk``, shift mode)
     - +7.2, +10.1, +7.2 ps
     - the same
   * - Setup slack from ``axi_wr_bvalid`` at SS, 500 ps input delay (flow timer)
     - +429.1 ps
     - +462.5 ps
   * - Static IR drop, VDD and VSS
     - 2.96% (20.7 mV), 2.93% (20.5 mV)
     - the same
   * - Power at the workload
     - 88.0 mW
     - 88.0 mW
   * - Window rate
     - 2,112 cycles
     - 2,112 cycles
   * - Cells, synthesized and placed
     - 46,768 and 54,147 (17 spare gates in use, 797 free)
     - 46,715 and 54,147 (no spare gate in use)
   * - Frozen check against release 1.1: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 44
     - (against release 1.0) 1,145, 172, 0, 0; 605
   * - Mask layers changed against the previous release
     - M1 to M4, V1 to V3
     - every metal and via layer, and the cells
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - Coverage, mutants
     - 100% of lines and 98.5% of branches, 30 of 30 mutants overall and 19 of 20 in control
     - the same

Known limitations of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every limitation of release 1.1 below still holds, except the write master's halt after a stray write response, which the new rule replaces. Three are new or changed:

.. list-table::
   :header-rows: 1

   * - Limitation
     - Figure
   * - Early write responses
     - A response is matched to a burst once its last beat has been presented, not once it has been taken. A memory that answers while the last beat still waits for ``axi_wr_wready`` completes the burst's window before that beat is written, and the burst's own response is then flagged as stray. Such responses break the AXI rules, and they can no longer stop the write master.
   * - Spare gates near the write master
     - Cluster 3 keeps three inverters, one NAND2 and one OAI21. The next change near the write master takes most of its gates from cluster 7, 20 um to the north, or further away, and must tap only nets that have no wiring above M4 if the upper masks are to stay.
   * - Scratch route
     - The new wires were routed with the clock nets held as plain special wiring, so they were kept to the LEF's spacing from the clock wires, not to the clock's non-default rule. The sign-off's routing check makes the same simplification for the whole layout.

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
