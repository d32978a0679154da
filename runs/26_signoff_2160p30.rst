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

Setup and hold gained, and the core-clock port skew fell from 16.3 to 10.1 ps. Four margins moved the other way. The column packs pipeline 0's 1,240 um2 of cells between transpose RAM 0 and the spectrum RAM, where the first pass had about 330 um2 of pipeline 0 among other units. The worst drop of each rail is now at a clock buffer in that column (``clkbuf_leaf_45_core_clk`` at 76.5, 62.9 and ``clkbuf_4_2__f_core_clk`` at 75.5, 63.2), and the drop rose from 1.53% to 1.85%, against 3%. The fabric clock's port skew rose by 0.5 ps and the worst clock slew of the own check by 0.9 ps. SLVT rose from 1.00% to 3.68% of the logic cells, and ``fabric_clk`` setup fell from +326.7 to +161.6 ps while it stays far above its limit. Both come from the repair after the clock tree, which ran in run 23 and not here (section SLVT share and fabric clock margin).

Record
------

``signoff run signoff/tuxford_sru_2160p30.toml -j 8 --record`` on the same layout, with the derivative's rows taken out of ``signoff/pending``, wrote the derivative's row of ``runs/signoff.csv`` (15 figures). It ended in SIGNOFF PASS with the same figures as the first run::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tuxford_sru_2160p30: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the row committed, a later run compares its figures with it.

Own checks and views
--------------------

``make LEVEL=2160p30 own-checks`` passed on run 25's layout (run 25's record lists them), and ``make LEVEL=2160p30 views check-views check-views-test integration-tables`` built the views in 1.3 minutes: every view check passed, each failed on its damaged copy, and the integration tables under ``doc/generated/2160p30/`` were written from run 25's final DEF.

SLVT share and fabric clock margin
----------------------------------

Both margins moved at the clock-tree step, for one reason. After the tree the flow repairs setup, and that repair resizes the whole design only when an endpoint misses. In run 23 one endpoint missed. The bounded reset path from ``core_rst_n`` to ``desc_ready`` stood at -4.3 ps after placement and still after the tree, so the repair ran. It sized every cell for slack and area together (3,118 cells resized, 1,686 of them to another threshold voltage), set most of the SLVT cells that global placement had chosen back to LVT, and rebuilt 102 cones of logic. In run 25's layout the same path had +31.8 ps after placement and +31.7 ps after the tree. The repair found no violation, its trial ended with less slack than it began with, and the router took it back. The SLVT cells of global placement and the synthesized logic of the AXI masters therefore stayed as they were. Which of run 25's changes (the column or the 0.362 um move of transpose RAM 0) lifted the reset path was not traced.

The figures come from these sources:

- Run 23's layout was rebuilt from commit ae20cc6 in a scratch worktree with ``make LEVEL=2160p30 eco`` on 8 threads, the count that run 23 used, from run 21's netlist as the working build holds it, the same that run 23's sign-off read (2 minutes 13 seconds). Its final DEF is byte for byte the one that run 23's sign-off read (SHA-256 2c09e4a0... in the report of sign-off folder ``run_a``), and ``make LEVEL=2160p30 report`` gave every flow figure of run 23's table. The clock-tree step's log of the rebuild and run 23's own layout log give the same repair.
- Run 26's stage figures are those of run 25's layout in the working build, whose final DEF is release 3.0's (22ab7b86...).
- The SLVT counts are ``*_SL`` masters among the logic cells (standard cells without taps, fill and decap, as the targets check counts them) in the synthesized netlist and each stage's DEF.
- The paths were timed in the open timer (``openroad`` with the SS libraries, the sign-off's exported ``final.odb`` and ``SS.spef`` of ``run_a`` for run 23 and ``run_d`` for run 26, and ``constraints/func.sdc`` at 962 ps). It gives the sign-off's worst ``fabric_clk`` slack of both runs, +326.7 and +161.6 ps. For each SLVT cell the worst setup path through it was taken (from its clock pin and to its data pin for a register, to its enable for a clock gate).

.. list-table:: SLVT cells among the logic cells by stage, per stage DEF
   :header-rows: 1

   * - Stage
     - Run 23
     - Run 26
   * - Synthesis
     - 0 of 40,894
     - 0 of 40,894
   * - Global placement (``3_3_place_gp``)
     - 1,274 of 43,143 (2.95%)
     - 1,650 of 43,150 (3.82%)
   * - Placement repair and legalization (``3_5_place_dp``)
     - 1,275 of 43,892
     - 1,650 of 43,890
   * - Clock tree and the repair after it (``4_1_cts``)
     - 457 of 46,538 (0.98%), with 945 back to LVT, 61 removed and 188 new (64 clock gates, 124 from the repair)
     - 1,717 of 46,173 (3.72%), with 67 new (all clock gates) and none back to LVT
   * - Global route repair (``5_1_grt``)
     - 471 of 47,188 (14 new)
     - 1,724 of 46,834 (7 new)
   * - Routed and ECO (``final.def``)
     - 471 of 47,193 (1.00%)
     - 1,724 of 46,843 (3.68%)

The cells are chosen at global placement, where the placer's timing-driven passes keep their resizing. The 295 port buffers that the same step inserts in SLVT are resized to LVT within it, and only 7 (run 23) and 2 (run 26) leave it in SLVT. The step was not split further. Global placement swapped 376 more cells in run 26 than in run 23, and the repair after the tree made the larger part of the difference (945 cells back to LVT and 61 SLVT buffers removed in run 23).

In run 26, 1,629 of the 1,724 SLVT cells lie on ``core_clk`` paths (the reset path among them), 1,616 of these at +58.9 to +330 ps at sign-off. 28 lie on ``fabric_clk`` paths of the AXI write master, and 67 are clock gates, which the clock-tree step sizes in both runs. Run 23 had 356 on ``core_clk`` paths, 51 on ``fabric_clk`` paths and 64 clock gates.

.. list-table:: SLVT cells at sign-off by the paths they lie on (worst setup path through each cell, SS)
   :header-rows: 1

   * - Paths (start to end)
     - Run 23
     - Run 26
     - Run 26 slack (ps)
   * - Into the fusion, from tile RAM read data (``g_slot[*].u_tile_ram.rdata``), the window sequencer's ``test_select`` and the fusion's own ``tag_pipe`` and ``motion_q`` to ``u_fusion.previous_upper`` and ``product_q``
     - 113
     - 481
     - +76.0 to +194.3
   * - Cross-power unit, ``a_*`` and ``b_*`` to ``product_real`` and ``product_imag``, and the CORDIC stages
     - 39
     - 407
     - +74.4 to +218.7
   * - Pipeline 1, FFT stages 2 to 4, ``twiddle`` to the complex multipliers' products
     - 54
     - 277
     - +69.7 to +172.6
   * - Pipeline 0, FFT stages 0 and 1, ``twiddle`` and the butterfly's ``out_data`` to the complex multipliers' products
     - 59
     - 257
     - +59.5 to +184.0
   * - Candidate test, ``tag_pipe`` to ``lower_row`` and ``sad`` to ``choice_y``
     - 10
     - 150
     - +80.2 to +326.9
   * - Peak refinement, ``step`` to ``fit_curvature``
     - 4
     - 38
     - +79.9 to +134.8
   * - AXI write master, ``pitch`` to ``row_address``
     - 26 (from the repair after the tree)
     - 26 (from global placement)
     - +315.5 to +328.6
   * - AXI read master, ``row_address`` to ``row_address``
     - 19 (from global placement)
     - 0
     - (+161.6, all LVT)
   * - Reset path ``core_rst_n`` to ``desc_ready``
     - 8
     - 6
     - +58.9
   * - Other paths
     - 75
     - 15
     - +285.6 to +680.8
   * - Clock gates
     - 64
     - 67
     -

The share stays far under the 28% limit, and the sign-off power is 54.7 mW in both runs. The SLVT cells lie in pipeline 0's column and outside it alike, and pipeline 1 gained about as many as pipeline 0 (258 and 245 in run 26, 56 and 62 in run 23).

The worst ``fabric_clk`` path of run 26 is the AXI read master's row address update, from ``u_axi_read_master.row_address[5]`` to ``row_address[31]``. It runs through an inverter, a carry chain of 11 full adders and 13 gates to the register's data pin. Every cell on it is synthesis's own, by name and master, all LVT. In run 23 global placement swapped the inverter and the 11 full adders to SLVT, and the repair after the tree rebuilt the 12 gates after the chain into 8 (``remap2269`` to ``remap2318``). The same path then had +439.1 ps, and the worst into ``row_address[31]`` +413.9 ps. Run 23's worst path (``axi_wr_wready`` to ``u_axi_write_master.axi_wr_wdata[32]``, +326.7 ps) has +351.6 ps in run 26. The flow figures by stage show the step (``make LEVEL=2160p30 report`` of run 23's rebuild, and run 25's record):

.. list-table:: ``fabric_clk`` setup by stage, SS, ps
   :header-rows: 1

   * - Stage
     - Run 23
     - Run 26
   * - Placement
     - +115.3 (worst at global placement in the write master, ``pitch[5]`` to ``row_address[31]``)
     - +153.8 (worst at global placement in the read master, ``row_address[5]`` to ``row_address[31]``)
   * - Clock tree and repair
     - +286.2
     - +150.1
   * - Global route
     - +291.4
     - +149.1
   * - Routed, ECO
     - +303.4, +303.1
     - +153.9, +153.8
   * - Sign-off
     - +326.7
     - +161.6

At placement each run had swapped one master's adder to SLVT, the read master's in run 23 and the write master's in run 26, so the other master's adder was the worst ``fabric_clk`` path in each. Only run 23's repair then mended it.

.. list-table:: ``row_address[5]`` to ``row_address[31]`` at sign-off, SS, ps
   :header-rows: 1

   * - Part of the path
     - Run 23
     - Run 26
   * - Launch clock at ``row_address[5]/CLK``
     - 180.8
     - 172.9
   * - Clock to ``QN`` and the first inverter
     - 103.8
     - 130.0 (6.3 fF on ``QN`` against 3.8 fF, LVT inverter)
   * - Carry chain, 11 full adders
     - 385.0 (SLVT)
     - 446.9 (LVT)
   * - Chain to the data pin
     - 256.4 (9 cells, 8 rebuilt)
     - 447.3 (13 cells as synthesized)
   * - Data required time
     - 1,365.1
     - 1,358.7
   * - Slack
     - +439.1
     - +161.6

Report lines of both (``report_checks -from ...row_address[5]$_DFFE_PP_/CLK -to ...row_address[31]$_DFFE_PP_/D``, shortened)::

    run 23 (run_a)
      22.9  178.0 ^ u_axi_read_master.u_row_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
      84.2  265.0 ^ u_axi_read_master.row_address[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      19.5  284.6 v u_axi_read_master._0802_/Y (INVx1_ASAP7_75t_SL)
      32.4  317.0 ^ u_axi_read_master._0803_/CON (FAx1_ASAP7_75t_SL)
      47.1  669.6 ^ u_axi_read_master._0860_/CON (FAx1_ASAP7_75t_SL)
      45.6  715.2 ^ remap2269/Y (OR2x2_ASAP7_75t_L)
      14.4  925.9 ^ u_axi_read_master._0944_/Y (OAI22x1_ASAP7_75t_L)
           1365.1   data required time
            439.1   slack (MET)

    run 26 (run_d)
      25.8  170.7 ^ u_axi_read_master.u_row_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_SL)
      96.9  269.8 v u_axi_read_master.row_address[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      33.1  302.9 ^ u_axi_read_master._0802_/Y (INVx1_ASAP7_75t_L)
      33.1  336.0 v u_axi_read_master._0803_/CON (FAx1_ASAP7_75t_L)
      37.9  749.8 v u_axi_read_master._0860_/CON (FAx1_ASAP7_75t_L)
      47.0  796.8 v u_axi_read_master._0869_/Y (OR3x1_ASAP7_75t_L)
      14.8 1197.1 ^ u_axi_read_master._0944_/Y (OAI22x1_ASAP7_75t_L)
           1358.7   data required time
            161.6   slack (MET)

Placement, wire and clock play little part. The data path is 279.0 ps longer. The clock reaches the launch register 7.9 ps and the capture register 8.5 ps earlier than in run 23, so the capture edge follows the launch edge by about the same time (1,222.1 against 1,222.7 ps). The path's cells span 1.7 by 7.8 um in run 26 and 12.0 by 7.0 um in run 23. The read master lies between the spectrum RAM and transpose RAM 1, outside the column, and 70 um from transpose RAM 0.

What failed or went unchecked
-----------------------------

- The SRAM models have typical timing and power only, so every figure that touches a macro is an estimate.
- The analysis of the SLVT share and the ``fabric_clk`` margin rests on one placement of each layout at 8 threads. No layout was made with the repair after the tree forced on or off, so the share and margin that it would give run 25's layout are not known.
- Global placement was not split into its port buffering, placement passes and scan stitching, and the clock tree and the repair after it share one DEF. The clock gates are told apart from the repair's cells by their kind.
- Which of run 25's changes made the reset path meet after the tree, and why the placer chose one AXI master's adder rather than the other, were not traced.
- The paths through the SLVT cells are setup paths at SS in the functional mode only. The counting and timing scripts of that analysis ran outside the repository and are not part of it.
- The sign-off's rtl check proved the next states of 10,131 of 10,484 registers. 353 compare points of pipeline 0's first multiplier rest on 64 random runs of 20,000 cycles, with no difference. The project's own proof (``make equiv`` in the landing checks) pairs every register of the placed netlist, not the final one.
