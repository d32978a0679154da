Run 15: sign-off of release 2.0
===============================

Run 15 signs off layout E of run 14 in the working build at commit be255e0 (the later commits to c797905 add make targets, documents and the record, and change no built file): ``make signoff SIGNOFF_FLAGS=--record`` wrote the views, ran the whole sign-off of ``tuxford_sru_1188`` with the lock compared, and then the project's own checks, the view checks, the comparison with release 1.2's abstract and the generated tables, each with its damaged inputs. It took 18 minutes on 8 threads, 15.5 of them in the sign-off command. The recorded figures are committed in ``runs/signoff.csv``.

Verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  slack        48 of 48 items passed, 137 s
    PASS  crossings    9 of 9 items passed, 198 s
    PASS  bench        16 of 16 items passed, 417 s
    PASS  coverage     3 of 3 items passed, 482 s
    PASS  ir           2 of 2 items passed, 698 s
    PASS  drc          3 of 3 items passed, 758 s
    PASS  gatesim      24 of 24 items passed, 771 s
    PASS  mutants      2 of 2 items passed, 853 s
    PASS  rtl          7 of 7 items passed, 922 s
    figures: bench_window_cycles=2112 bench_latency_window_cycles=2112 synth_cells=48352 die_area_um2=29548
      core_area_um2=28061 cell_area_um2=8962.6 wire_length_um=3.0755e+05 power_mw=96.118 period_ns=0.8417
      setup_slack_ns=0.018406 hold_slack_ns=0.00834 timed_endpoints=50460 exceptions=10 excepted_endpoints=620
      max_delays_ns=2.0917
    SIGNOFF PASS tuxford_sru_1188: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record.

Worst paths by class (``python3 scripts/timing_summary.py build/signoff/tuxford_sru_1188``)::

    func SS worst setup (ps, endpoint <- startpoint)
      by path group: asynchronous 526.3, core_clk 18.4, fabric_clk 320.3, path delay 45.4
         18.4  g_pipeline[1].u_fft.g_stage[1].g_forward.u_stage.g_full.u_multiplier.imag_real_high[14]$_DFF_P_/D <- g_pipeline[1].u_fft.g_stage[1].g_forward.u_stage.g_full.twiddle[7]$_DFF_P_/QN
         22.2  g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.u_multiplier.imag_real_low[17]$_DFF_P_/D <- g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.twiddle[1]$_DFF_P_/QN
    func FF worst hold (ps, endpoint <- startpoint)
      by path group: asynchronous 43.2, core_clk 8.3, fabric_clk 10.6
          8.3  u_write_fifo.u_ram.u_macro/wdata_in[6] <- u_fusion.g_entry[1].entry_data[6]$_DFF_P_/QN
    shift SS worst setup: path delay 662.5, core_clk 7620.3, fabric_clk 7602.7
    global route overflow: 0 gcell edges (0 horizontal, 0 vertical)

.. list-table:: Worst setup at SS against release 1.2's classes (trial B of run 14 is the same netlist with pins placed by the flow)
   :header-rows: 1

   * - Class
     - Release 2.0, run 15
     - Trial B, run 14
   * - FFT twiddle partial products (the first multiplier cycle)
     - +18.4 ps
     - above +37 ps
   * - Cross-power product
     - above +22 ps
     - +30.3 ps
   * - ``core_rst_n`` to ``desc_ready``
     - +45.4 ps
     - +33.7 ps
   * - ``fabric_rst_n`` to the AXI handshakes
     - +348.6 ps
     - +296.6 ps

Other figures: drop 2.636% (18.5 mV) on VDD and 2.596% (18.2 mV) on VSS, both at the write FIFO's RAM (120.5, 21.6); power 96.1 mW at the workload, 67.4 mW of it in the macros; clock slew at most 33.5 ps at TT in the sign-off and 53.5 ps at SS in the own check (``macro_clock_buffer2863/A``); port skew 7.2 ps on ``core_clk`` and 8.9 ps on ``fabric_clk`` at SS; 48,352 cells synthesized, 55,559 placed, 12,136 registers; coverage 100% of lines and 98.5% of branches; mutants 30 of 30 overall and 19 of 20 in control (the survivor of release 1.0, ``output_active`` of pipeline 0); DRC and LVS clean.

Own checks on the same build: no shape on M8, M9 or their vias and none in the reserved M7 bands; SLVT 2,452 of 55,559 logic cells (4.41%); the outline and the starting utilization (53.1%) within their limits; all 16 chains (12,021 flops) shifted in 1,594 cycles; no unknown control output in the four-state simulation of the RTL and of the netlist; no clock pin over 60 ps at any corner in either mode. Each failed on its damaged input. The views passed their checks, the abstract's 348 signal pins, 2 supply pins with 334 shapes and the outline equal release 1.2's committed abstract, and both damaged abstracts failed the comparison.

Not checked: the capture cycle of scan (not a timed mode), and the sign-off with ``--release``, which run 16 makes from a clean checkout.
