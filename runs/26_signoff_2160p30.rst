Run 26: sign-off and record of the 2160p30 derivative
=====================================================

Run 26 signs off run 25's layout of the derivative in the working build (commit 5724d8b's flow, run 25's final DEF) with ``signoff run signoff/tuxford_sru_2160p30.toml -j 8`` (14 minutes), and then runs it again with ``--record`` to write the derivative's first row of ``runs/signoff.csv``. The project's own checks, the views and their checks ran on the same layout.

Sign-off
--------

The first run passed 28 checks. The record was open, because ``runs/signoff.csv`` had no row of the derivative yet::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        48 of 48 items passed, 112 s
    PASS  crossings    9 of 9 items passed, 116 s
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed, 494 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  mutants      2 of 2 items passed, 769 s
    PASS  gatesim      24 of 24 items passed, 845 s
    PASS  goals        3 of 3 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    figures: bench_window_cycles=4224 bench_latency_window_cycles=4224 synth_cells=40894 die_area_um2=27909
      core_area_um2=26464 cell_area_um2=7609.6 wire_length_um=2.8414e+05 power_mw=54.687 period_ns=0.962
      setup_slack_ns=0.058883 hold_slack_ns=0.009571 timed_endpoints=43958 exceptions=10 excepted_endpoints=620
      max_delays_ns=2.212
    SIGNOFF OPEN tuxford_sru_2160p30 (not signed off): 28 passed; open: record; not applicable: frozen, antenna,
      rebuilt, levels, faults

The goals check now holds the locked outline: ``die_area_um2`` is 27,909 (27,908.7 um2) within 27,908.0 to 27,909.5.

Worst paths (``python3 scripts/timing_summary.py build/2160p30/signoff/run_d``)::

    func SS worst setup (ps, endpoint <- startpoint)
      by path group: asynchronous 476.5, core_clk 59.5, fabric_clk 161.6, path delay 58.9
         58.9  desc_ready <- core_rst_n
         59.5  g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.u_multiplier.real_imag_low[17]$_DFF_P_/D
               <- g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.twiddle[15]$_DFF_P_/QN
      core_clk: 9567 sinks, latency 216.0 to 242.8 ps, spread 26.8 ps
    func FF worst hold (ps, endpoint <- startpoint)
      by path group: asynchronous 26.1, core_clk 9.6, fabric_clk 10.2
          9.6  g_pipeline[0].u_fft...u_butterfly.delay_line[13][11]$_DFF_P_/SI <- ...delay_line[13][10]$_DFF_P_/QN

.. list-table:: Sign-off figures against the first pass
   :header-rows: 1

   * - Figure
     - Limit
     - Run 23
     - Run 26
   * - Setup at SS, at 0.962 ns
     - slack >= 0
     - +41.4 ps (``core_clk``)
     - +58.9 ps (the reset path to ``desc_ready``), ``core_clk`` +59.5 ps
   * - ``fabric_clk`` setup at SS
     - slack >= 0
     - +326.7 ps
     - +161.6 ps
   * - Hold at FF
     - slack >= 0
     - +9.0 ps
     - +9.6 ps
   * - Scan shift at 100 MHz
     - slack >= 0
     - setup +802.0 ps, hold +9.0 ps
     - setup +726.2 ps, hold +9.6 ps
   * - Port skew at SS
     - 48.1 ps core, 62.5 ps fabric
     - 16.3 ps, 10.4 ps
     - 10.1 ps, 10.9 ps
   * - Clock slew, sign-off at TT
     - 60 ps
     - 32.4 ps
     - 34.1 ps
   * - Clock slew at every tree pin, both modes, SS, TT and FF (own check)
     - 60 ps
     - 52.6 ps
     - 53.5 ps, at a fabric-clock tree buffer at SS
   * - Static drop per rail
     - 3%
     - 1.53% (10.7 mV)
     - 1.85% (13.0 mV) on VDD, 1.84% (12.8 mV) on VSS
   * - Power at the workload (TT)
     - none
     - 54.7 mW, 39.0 mW in the macros
     - 54.7 mW, 39.0 mW in the macros
   * - SLVT
     - at most 28%
     - 1.00%
     - 3.68% (1,724 of 46,843 logic cells)
   * - Global-route overflow
     - none
     - 5 gcell edges on M6
     - none on any layer
   * - Coverage
     - 90% of lines and branches
     - 99.9%, 98.2%
     - 99.9% (1,399 of 1,401), 98.2% (557 of 567)
   * - Mutants
     - 85% of all, 70% in control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - DRC, LVS
     - clean
     - clean
     - clean
   * - Cells
     - bar 84,000
     - 40,894 synthesized, 47,193 placed
     - 40,894 synthesized, 46,843 placed

Setup and hold gained, and the core-clock port skew fell from 16.3 to 10.1 ps. Four margins moved the other way. The column packs pipeline 0's 1,240 um2 of cells between transpose RAM 0 and the spectrum RAM, where the first pass had about 330 um2 of pipeline 0 among other units. The worst drop of each rail is now at a clock buffer in that column (``clkbuf_leaf_45_core_clk`` at 76.5, 62.9 and ``clkbuf_4_2__f_core_clk`` at 75.5, 63.2), and the drop rose from 1.53% to 1.85%, against 3%. The fabric clock's port skew rose by 0.5 ps and the worst clock slew of the own check by 0.9 ps. SLVT rose from 1.00% to 3.68% of the logic cells, and ``fabric_clk`` setup fell from +326.7 to +161.6 ps while it stays far above its limit. The causes of these last two were not analysed.

Record
------

``signoff run signoff/tuxford_sru_2160p30.toml -j 8 --record`` on the same layout, with the derivative's rows taken out of ``signoff/pending``, wrote the derivative's row of ``runs/signoff.csv`` (15 figures). It ended in SIGNOFF PASS with the same figures as the first run::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tuxford_sru_2160p30: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the row committed, a later run compares its figures with it.

Own checks and views
--------------------

``make LEVEL=2160p30 own-checks`` passed on run 25's layout (run 25's record lists them), and ``make LEVEL=2160p30 views check-views check-views-test integration-tables`` built the views in 1.3 minutes: every view check passed, each failed on its damaged copy, and the integration tables under ``doc/generated/2160p30/`` were written from run 25's final DEF.

What failed or went unchecked
-----------------------------

- The SRAM models have typical timing and power only, so every figure that touches a macro is an estimate.
- The causes of the higher SLVT share and the lower ``fabric_clk`` setup margin were not analysed.
- The sign-off's rtl check proved the next states of 10,131 of 10,484 registers. 353 compare points of pipeline 0's first multiplier rest on 64 random runs of 20,000 cycles, with no difference. The project's own proof (``make equiv`` in the landing checks) pairs every register of the placed netlist, not the final one.
