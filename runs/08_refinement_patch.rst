Run 08: release 1.1 refinement patch on the release 1.0 layout
==============================================================

Run 08 applies the release 1.1 change, new thresholds of the quarter-pel refinement, as a functional patch on the routed layout of release 1.0, and adds spare gates in the same stage. It was made in the working build, not from a clean checkout: ``make start`` rebuilt release 1.0 from commit 75a1771 in its own folder, ``make patch`` applied the patch, and the sign-off ran on the result with the configuration ``tuxford_sru_1_1``.

Start
-----

The rebuilt release 1.0 layout has the final DEF of run 07, byte for byte. Its SHA-256 is now committed in full (``eco/start.mk``), and ``make start`` stops if the rebuilt DEF differs::

    504ced273f441ee639219cb768875c4e257a46c4830bf82c4c677f7eca4cf9c4  build/release-1.0/tree/build/layout/final.def

The rebuild of release 1.0 took about 22 minutes on 8 threads.

Patch
-----

The new RTL was synthesized with the release's synthesis script (46,715 cells, against 46,923 for release 1.0). Synthesis restructures the whole netlist after any change, so a structural comparison of the two netlists found 6,317 register inputs with other logic in front of them. The comparison is therefore functional: the equivalence tool compared the two netlists with the registers paired by name, and the only points that differ are the eight data inputs of ``u_peak_refine.result[7]``. ``scripts/eco_cones.py`` then took the cone of those inputs from the new netlist (184 cells, fed by 33 register outputs) and the old cone from the release netlist (164 cells that feed nothing else). The release netlist with the old cone swapped for the new one was proved equal to the new netlist, register by register (EQUIVALENT in 4 s), which also shows that the list of changed registers is complete.

``flow/eco_place.tcl`` applies the same patch to the routed database. It removed 172 cells, the old cone with eight hold buffers and the old cone's repair buffers, added the new cells at the mean place of the cells they connect to, and added 37 clusters of spare gates (``flow/spares.tcl``). With every start cell locked, it legalized the new cells, repaired setup on the new paths with every old cell and net held (it rebuilt one small cone of the new logic, which leaves 182 patch cells and one rebuilt gate), repaired hold over the whole design where it misses (none did), and legalized again. 29 new cells moved up to 6 um, since the rows around the refinement logic are full. ``flow/eco_route.tcl`` then removed the wires of the 739 nets whose pins changed and routed them, with no violation left and no antenna fault, and filled the rows again.

.. list-table:: Frozen figures of the sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (patch cone, spares, one rebuilt gate)
     - 1,145
   * - cells removed
     - 172
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 605

The patch cells lie in one group at about (12, 50) um, west of tile RAM 0 (``doc/images/layout_1_1.png``).

Spare gates
-----------

37 clusters of 26 cells: 4 INVx1, 2 INVx2, 3 NAND2x1, 3 NOR2x1, 2 AOI21x1, 2 OAI21x1, AOI22x1, OAI22x1, 2 AO22x1, XOR2x1, XNOR2x1 and four TIELOx1 that tie every input. The kit has no multiplexer cell, so an AO22 with a spare inverter on its select stands for one. They take 87.4 um2, 1.02% of the logic area, on a grid of 10 x 7 places, skipping the macros with a 4 um margin, the rows beside the two register files and the south channel under the tile RAMs. ``doc/generated/spares.rst`` lists each cluster. There is no spare flip-flop (see the release notes).

Drop before routing
-------------------

The static drop was run on the placed patch, before its nets were routed, with the 1.1 workload's power (``signoff run signoff/tuxford_sru_1_1.toml --only power,ir -D patch_def=build/patch/placed.def``): 2.962% (20.7 mV) on VDD and 2.933% (20.5 mV) on VSS, at the write FIFO, against 2.96% and 2.93% in run 07. Power was 87.99 mW. The tied spares add only leakage, and they stand away from the register files, so the drop did not move.

Sign-off
--------

The whole sign-off of ``tuxford_sru_1_1`` passed 28 checks. Two failed:

- frozen, because the configuration named ``spare_*`` under except, which matches no change (added cells that move no start cell need no entry), and did not name the eight removed hold buffers. The configuration was corrected.
- record, because ``runs/signoff.csv`` had no row for the new configuration.

The mutants check drew one mutant of the new comparison that survived the bench (5|A| >= B in place of 7|A| >= B). Two windows were added to the motion case whose peaks lie between those thresholds. The corrected configuration and the new case were then run in a whole sign-off with ``--record`` on the same layout, which wrote the figures of ``tuxford_sru_1_1`` into ``runs/signoff.csv``::

    PASS  frozen       8 of 8 items passed, 465 s
            note: placement: frozen.except allows 172 changes
            note: logic: frozen.except allows 8 changes
    PASS  mutants      2 of 2 items passed, 2023 s
            note: survivor 94 (control): rtl/fft_pipeline.sv:236: g_pipeline[0].u_fft.output_active stuck at 1
    SIGNOFF PASS tuxford_sru_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant of the new comparison is now caught (30 of 30 overall, 19 of 20 in control; the survivor is the one of release 1.0). The project's own checks, the view checks, the integration tables and the spare table passed on this build, and each failed on its damaged input.

.. list-table:: Slack and drop against run 07
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - setup, func SS (``core_clk``, ``fabric_clk``)
     - +36.1, +379.9 ps
     - +35.9, +379.7 ps
   * - hold, FF (``core_clk``, ``fabric_clk``)
     - +7.3, +10.1 ps
     - +7.2, +10.1 ps
   * - shift mode, setup at SS and hold at FF
     - +784.6, +7.3 ps
     - +784.6, +7.2 ps
   * - IR drop VDD, VSS
     - 2.96%, 2.93%
     - 2.96%, 2.93%
   * - window rate (bench)
     - 2,111 cycles
     - 2,112 cycles
   * - placed cells, cell area
     - 53,174; 8,543 um2
     - 54,147; 8,633 um2
   * - coverage of lines, branches
     - 100%, 98.5%
     - 100%, 98.5%

The window rate is a least-squares slope of the window completion times, so it reads 2,111 or 2,112 for a schedule whose period is 2,112 cycles. The worst setup path is unchanged. The refinement's new comparison is the third worst path::

    func SS worst setup (ps, endpoint <- startpoint)
      by path group: asynchronous 618.4, core_clk 35.9, fabric_clk 379.7, path delay 50.8
         35.9  g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.u_multiplier.imag_imag_low[17]$_DFF_P_/D <- ...twiddle_index[1]$_DFF_P_/QN
         37.4  u_peak_refine.result[7][6]$_DFF_P_/D <- u_peak_refine.fit_slope[3]$_DFF_P_/QN
    func FF worst hold (ps, endpoint <- startpoint)
      by path group: asynchronous 22.5, core_clk 7.2, fabric_clk 10.1
          7.2  g_slot[1].u_tile_ram.u_macro/wd_in[51] <- u_tile_fetch.write_data[51]$_DFFE_PP_/QN

Run times
---------

On 8 threads: start rebuild about 22 minutes, patch comparison and proof under 1 minute, placement stage about 1.5 minutes, routing stage a few minutes (not timed), final report and GDS 71 s, views 3 minutes, the whole sign-off 27 minutes.

Not done in this run
--------------------

The patch has not been built and signed off from a clean checkout, and the release bars (``--release``) have not been run on it. Run 09 did both, from a clean clone of commit 3c00a19, and rebuilt the same final DEF.
