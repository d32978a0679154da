Run 19: sign-off of release 2.1
===============================

Run 19 signs off layout G of run 18 in the working build (final DEF SHA-256 b4dc9a98955abe1e...). ``make signoff`` at commit 0ebad48's flow wrote the views and ran the whole sign-off of ``tuxford_sru_2_1`` with the lock compared, then the project's own checks, the view checks, the unit mutants, the comparison with release 1.2's abstract and the generated tables, each with its damaged inputs. It took 39 minutes on 8 threads, 21 of them in the sign-off command and 12 in the unit mutants. The sign-off ended with every check passed but the record, which had no row yet for ``tuxford_sru_2_1``, and the generated tables of the integration notes, which were still release 2.0's, failed their comparison. The tables were then written from the layout (commit of the integration tables) and compared equal. A second run of the sign-off command with ``--record`` on the same build wrote the figures to ``runs/signoff.csv``.

Verdict of the first run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed
    PASS  slack        48 of 48 items passed
    PASS  crossings    9 of 9 items passed
    PASS  clocks       16 of 16 items passed
    PASS  bench        16 of 16 items passed, 712 s
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed, 1091 s
    PASS  ir           2 of 2 items passed, 1208 s
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed, 1254 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tuxford_sru_2_1: run once with --record, and commit it
    figures: bench_window_cycles=2112 bench_latency_window_cycles=2112 synth_cells=48765 die_area_um2=29548
      core_area_um2=28061 cell_area_um2=8960.9 wire_length_um=3.1216e+05 power_mw=70.544 period_ns=0.8417
      setup_slack_ns=0.029688 hold_slack_ns=0.00845 timed_endpoints=50538 exceptions=10 excepted_endpoints=620
      max_delays_ns=2.0917
    SIGNOFF FAIL tuxford_sru_2_1 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Verdict of the run with ``--record`` (``signoff run signoff/tuxford_sru_2_1.toml --record``, 22 minutes on 8 threads), with the same figures::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_window_cycles=2112 bench_latency_window_cycles=2112 synth_cells=48765 die_area_um2=29548
      core_area_um2=28061 cell_area_um2=8960.9 wire_length_um=3.1216e+05 power_mw=70.544 period_ns=0.8417
      setup_slack_ns=0.029688 hold_slack_ns=0.00845 timed_endpoints=50538 exceptions=10 excepted_endpoints=620
      max_delays_ns=2.0917
    SIGNOFF PASS tuxford_sru_2_1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths by class (``python3 scripts/timing_summary.py build/signoff/tuxford_sru_2_1``)::

    func SS worst setup (ps, endpoint <- startpoint)
      by path group: asynchronous 430.0, core_clk 41.4, fabric_clk 324.3, path delay 29.7
         29.7  desc_ready <- core_rst_n
         41.4  u_candidate_test.pair_q[7]$_DFF_P_/D <- u_candidate_test.current_q[0]$_DFF_P_/QN
         43.5  u_cross_power.product_real[21]$_DFF_P_/D <- u_cross_power.a_imag[0]$_DFF_P_/QN
         43.7  u_descriptor_unit.packet[1]$_DFFE_PP_/D <- desc_data[60]
         46.2  g_pipeline[1].u_fft.g_stage[1].g_forward.u_stage.g_full.u_multiplier.real_imag_low[18]$_DFF_P_/D <- g_pipeline[1].u_fft.g_stage[1].g_forward.u_stage.g_full.twiddle[15]$_DFF_P_/QN
      core_clk: 11220 sinks, latency 202.6 to 232.8 ps, spread 30.2 ps
      fabric_clk: 925 sinks, latency 158.9 to 166.3 ps, spread 7.4 ps
    func FF worst hold (ps, endpoint <- startpoint)
      by path group: asynchronous 23.9, core_clk 8.4, fabric_clk 10.1
          8.4  g_slot[3].u_tile_ram.u_macro/wd_in[23] <- u_tile_fetch.write_data[23]$_DFFE_PP_/QN
          9.2  u_read_fifo.u_ram.u_macro/raddr_in[1] <- u_read_fifo.read_binary[1]$_DFFE_PP_/QN
    shift SS worst setup: path delay 674.6, core_clk 7632.0, fabric_clk 7607.5

.. list-table:: Worst setup at SS by class, release 2.1 against release 2.0
   :header-rows: 1

   * - Class
     - Release 2.1, run 19
     - Release 2.0, run 15
   * - FFT twiddle partial products and sums
     - +46.2 ps
     - +18.4 ps
   * - Candidate test (``pair_q``)
     - +41.4 ps
     - above +22 ps
   * - Paths launched by the gated tile read registers into the fusion's slot select (finding 31)
     - +69.0 ps (``g_slot[3].u_tile_ram.rdata[34]`` to ``u_fusion.previous_upper[37]``)
     - not listed
   * - Cross-power product
     - +43.5 ps
     - above +22 ps
   * - ``core_rst_n`` to ``desc_ready``
     - +29.7 ps
     - +45.4 ps
   * - ``fabric_rst_n`` to the AXI handshakes
     - +336.2 ps
     - +348.6 ps

Power at the workload is 70.544 mW against the goal of 86.0 mW and release 2.0's 96.118 mW, 26.6% lower: 26.77 mW of internal, 9.50 mW of switching and 1.27 mW of leakage power in the cells and macros, and the macros' allowances of 33.0 mW; 43.02 mW in the macros with their allowances, 4.96 mW in the clock tree. The drop is 1.893% (13.3 mV) on VDD at the read registers of transpose RAM 2 (112.9, 79.1) and 1.840% (12.9 mV) on VSS beside them, against release 2.0's 2.636% and 2.596% at the write FIFO's register file: the margin to 3% grows from 0.36 to 1.11 points on VDD. Port skew is 12.6 ps on ``core_clk`` and 4.9 ps on ``fabric_clk`` at SS (release 2.0: 7.2 and 8.9 ps); the clock slew in the sign-off is at most 34.8 ps at TT. 48,765 cells synthesized, 54,974 placed, 12,145 registers; coverage 100% of lines and 98.5% of branches; mutants 30 of 30 overall and 19 of 20 in control (the survivor of release 1.0, ``output_active`` of pipeline 0); DRC and LVS clean.

Own checks on the same build: no shape on M8, M9 or their vias and none in the reserved M7 bands; SLVT 3,877 of 54,974 logic cells (7.05%); the outline and the starting utilization (53.25%) within their limits; all 16 chains (12,030 flops) shifted in 1,594 cycles with every gate in test; no unknown control output and no unknown clock gate enable after reset in the four-state simulation of the RTL and of the netlist (100 gates in the RTL and 99 in the synthesized netlist); no clock pin over 60 ps at any corner in either mode, the worst 58.1 ps at SS at the clock pin of transpose RAM 1's gate. Each failed on its damaged input. The views passed their checks, the abstract's 348 signal pins, 2 supply pins and the outline equal release 1.2's committed abstract, and both damaged abstracts failed the comparison. The unit mutants: FFT multipliers 282 killed and 18 proved, candidate test 95 and 5, window sequencer 96 and 4, none surviving.

Not checked: the capture cycle of scan (not a timed mode), and the sign-off with ``--release``, which run 20 makes from a clean checkout.
