Run 23: first full pass and sign-off of the 2160p30 derivative
==============================================================

Run 23 takes the derivative from run 21's netlist through scan, the clock tree, global route, routing, the ECO stage, fill and GDS with ``make LEVEL=2160p30 eco`` in the working build at commit ae20cc6 on 8 threads (2 minutes 17 seconds), then runs the whole sign-off of ``tuxford_sru_2160p30`` on it (``signoff run signoff/tuxford_sru_2160p30.toml -j 8``, 17 minutes) and the project's own checks (``make LEVEL=2160p30 own-checks``). The bench in that sign-off is the one of commit ae20cc6, with the rate goal from the design file.

Layout
------

.. list-table:: Flow figures by stage (``make LEVEL=2160p30 report``), setup at SS and hold at FF in ps
   :header-rows: 1

   * - Stage
     - Setup ``core_clk``
     - Setup ``fabric_clk``
     - Bounded paths
     - Hold ``core_clk``
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - placement
     - +52.0
     - +115.3
     - -4.3
     - -15.0 (before the tree)
     -
     -
     - 43,892
     - 56.3%
   * - clock tree
     - +28.9
     - +286.2
     - +79.1
     - +10.0
     -
     -
     - 46,538
     - 57.5%
   * - global route
     - +28.1
     - +291.4
     - +92.9
     - +10.2
     - 5 edges
     -
     - 47,188
     - 57.7%
   * - routed
     - +34.7
     - +303.4
     - +117.9
     - +7.9
     -
     - 0
     - 47,188
     - 57.7%
   * - ECO stage
     - +34.5
     - +303.1
     - +117.5
     - +10.1
     -
     - 0
     - 47,193
     - 57.7%

The bounded paths at placement are the reset path from ``core_rst_n`` to ``desc_ready``, which meets from the tree on, as in release 2.1. The placement draw on 8 threads differs from run 22's on 6 and met ``core_clk`` at placement.

Global route ended with 5 gcell edges one track over their adjusted capacity, each with free tracks left, all on M6: three at (57.0 to 58.7, 55.9 to 56.4), one at (58.1, 61.6) and one at (58.1, 66.1). They lie over the east edge of transpose RAM 0, whose pins face east in MY, just above the middle channel. The nets there run from cells west of that macro to cells east of it: registers of the window sequencer's peak set under test (``test_vector_y``) placed beside the candidate test in the west column with their next-state logic east of the macro, and descriptor-unit nets from the descriptor pins on the west edge. The middle channel under the north row has 1.38 um of rows, so this traffic crosses the macros on M6 or the tile row. Detailed routing then ended with 0 violations, so the layout was taken to sign-off as it was, and the overflow stands in the pending list. Run 22's draws on 6 threads had none at this point, so the floorplan is at the edge here rather than over it.

Sign-off
--------

The sign-off passed every check but the record, which has no row of the derivative yet::

    PASS  slack        48 of 48 items passed, 183 s
    PASS  crossings    9 of 9 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  routing      6 of 6 items passed, 326 s
    PASS  clocks       16 of 16 items passed, 496 s
    PASS  coverage     3 of 3 items passed, 496 s
    PASS  bench        16 of 16 items passed, 559 s
    PASS  power        4 of 4 items passed, 857 s
    PASS  drc          3 of 3 items passed, 902 s
    PASS  ir           2 of 2 items passed, 930 s
    PASS  mutants      2 of 2 items passed, 963 s
    PASS  gatesim      24 of 24 items passed, 1000 s
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tuxford_sru_2160p30: run once with --record, and commit it
    figures: bench_window_cycles=4224 bench_latency_window_cycles=4224 synth_cells=40894 die_area_um2=27909
      core_area_um2=26464 cell_area_um2=7641.2 wire_length_um=2.8266e+05 power_mw=54.708 period_ns=0.962
      setup_slack_ns=0.041386 hold_slack_ns=0.009011 timed_endpoints=43958 exceptions=10 excepted_endpoints=620
      max_delays_ns=2.212
    SIGNOFF FAIL tuxford_sru_2160p30 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
      rebuilt, levels, faults

Worst paths (``python3 scripts/timing_summary.py build/2160p30/signoff/run_a``)::

    func SS worst setup (ps, endpoint <- startpoint)
      by path group: asynchronous 582.6, core_clk 41.4, fabric_clk 326.7, path delay 122.5
         41.4  g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.u_multiplier.imag_real_low[17]$_DFF_P_/D
               <- g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.twiddle[3]$_DFF_P_/QN
         43.1  u_peak_refine.result[7][6]$_DFF_P_/D <- u_peak_refine.fit_slope[1]$_DFF_P_/QN
      core_clk: 9567 sinks, latency 211.0 to 237.3 ps, spread 26.2 ps
    func FF worst hold (ps, endpoint <- startpoint)
      by path group: asynchronous 28.3, core_clk 9.0, fabric_clk 10.2
          9.0  g_slot[0].u_tile_ram.u_macro/wd_in[53] <- u_tile_fetch.write_data[53]$_DFFE_PP_/QN

.. list-table:: Sign-off figures of the first pass
   :header-rows: 1

   * - Figure
     - Limit
     - Run 23
   * - Setup at SS, ``core_clk`` at 0.962 ns
     - slack >= 0
     - +41.4 ps; ``fabric_clk`` +326.7 ps; bounded paths +122.5 ps
   * - Hold at FF
     - slack >= 0
     - +9.0 ps
   * - Scan shift at 100 MHz
     - slack >= 0
     - setup +802.0 ps, hold +9.0 ps
   * - Port skew at SS
     - 48.1 ps core, 62.5 ps fabric
     - 16.3 ps, 10.4 ps
   * - Static drop per rail
     - 3%
     - 1.53% (10.7 mV) on VDD and VSS, at a leaf clock buffer beside the spectrum RAM's pin edge
   * - Power at the workload (TT)
     - none
     - 54.7 mW, 39.0 mW of it in the macros with their allowances
   * - Window rate
     - at most 4,224 cycles
     - 4,224, also at 600 ns of read latency
   * - Coverage
     - 90% of lines and branches
     - 99.9% of lines, 98.2% of branches (the two uncovered lines are the window function's current-word register, which two pipelines never load)
   * - Mutants
     - 85% of all, 70% in control
     - 30 of 30 caught (2 more proved equivalent), 20 of 20 in control
   * - DRC, LVS
     - clean
     - clean
   * - Cells
     - bar 84,000
     - 40,894 synthesized, 47,193 placed

Own checks
----------

``make LEVEL=2160p30 own-checks`` passed on the same layout: no shape on M8, M9 or their vias and none in the 14 reserved M7 bands; SLVT 471 of 47,193 logic cells (1.00%); the die equal to the frozen outline; the scan shift simulation through all 16 chains (10,377 flops); the four-state check on the RTL and the netlist with 100 and 99 clock gate enables known after reset; and the clock slew at every pin of the tree in both modes at the three corners, at most 52.6 ps (SS) at the inverse pipeline's transpose RAM gate against 60 ps. ``make LEVEL=2160p30 own-checks-test`` then saw each of these checks fail on its damaged input.

Bench of the landing
--------------------

The bench then gained the resets between a window's two passes, the first-cycle beat after each reset and the lone-window latency check (commit 7579a88). ``signoff run signoff/tuxford_sru_2160p30.toml --only lock,design,bench,coverage,mutants,gatesim,goals`` on that bench, against run 23's netlists, passed every item in 8 minutes: the twelve runs at 4,224 cycles a window, 99.9% of lines and 98.2% of branches, mutants 30 of 30 and 20 of 20 in control, and gate-level simulation of the synthesized and final netlists.

What failed or went unchecked
-----------------------------

- The record, because the figures of this first pass are not taken as the derivative's reference before its outline is locked and its layout closed (``signoff/pending``).
- The global-route overflow above (``signoff/pending``).
- Not run: the hand-off views, their checks and the integration tables of the derivative, which follow once the outline is locked.
- The SRAM models have typical timing and power only, so every figure that touches a macro is an estimate.
