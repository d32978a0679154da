Run 04: denser grid over the two-clock RAMs, and a passing sign-off
====================================================================

Run 03 failed the IR analysis at 3.29% (VDD) and 3.19% (VSS). The voltage maps put the peaks only at the two two-clock RAMs near the south edge, 22 to 23 mV against 15 to 17 mV over the middle of the die. Each of these RAMs draws 6.6 mW in the analysis, about nine times the die's mean current density, and the core M5 pitch of 5.376 um left one strap pair over each 8.36 um wide macro, so the drop sat in the macro's own connection. A macro grid now puts four VDD and four VSS M5 straps on a 1.344 um pitch over each two-clock RAM, joined to its M4 rails and to the M6 straps above. M6, M7 and the feed points are unchanged.

The layout was rebuilt from synthesis (commit a2641ad, ``make eco``, 4.5 minutes) and the whole sign-off run was made on it with ``--record``, in both modes at SS, TT and FF (18 minutes with 12 cores)::

    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tuxford_sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - IR drop VDD / VSS
     - 3.29% / 3.19%
     - 2.44% / 2.64% (18.4 mV)
   * - setup slack, func SS
     - +50 ps
     - +50.5 ps
   * - hold slack, FF
     - +7.5 ps
     - +9.4 ps
   * - clock skew, port skew, clock slew at TT
     - 33, 13, 33 ps
     - 25, 11, 34 ps
   * - power at the workload (macros)
     - 87.8 mW (63.8)
     - 88.1 mW (63.8)
   * - placed cells, cell area, utilization
     - 53,107, 8,519 um2, 57.6%
     - 53,179, 8,550 um2, 57.7%
   * - global-route overflow, router DRC
     - 0, 0
     - 1, 0

The worst setup paths at SS are the cross-power product (``a_real`` to ``product_real``, +50.5 ps) and the FFT twiddle multipliers (+54 ps). They are set by the depth of the multiplier adder trees and not by wires. The reset-to-handshake output paths follow at +84 ps.

Timing excerpt
--------------

From the sign-off reports of this run (``python3 scripts/timing_summary.py build/signoff/tuxford_sru --paths 3``, with the global-route log of the layout)::

    func SS worst setup (ps, endpoint <- startpoint)
      by path group: asynchronous 370.0, core_clk 50.5, fabric_clk 301.0, path delay 83.8
         50.5  u_cross_power.product_real[24]$_DFF_P_/D <- u_cross_power.a_real[1]$_DFF_P_/QN
         50.8  u_cross_power.product_real[23]$_DFF_P_/D <- u_cross_power.a_real[1]$_DFF_P_/QN
         53.9  g_pipeline[1].u_fft.g_stage[2].g_forward.u_stage.g_octant.u_multiplier.product[11]$_DFF_P_/D <- g_pipeline[1].u_fft.g_stage[2].g_forward.u_stage.g_octant.u_multiplier.operand_real[2]$_DFF_P_/QN
      core_clk: 10592 sinks, latency 220.1 to 240.6 ps, spread 20.5 ps
      fabric_clk: 924 sinks, latency 131.1 to 156.0 ps, spread 24.9 ps
    func FF worst hold (ps, endpoint <- startpoint)
      by path group: asynchronous 22.0, core_clk 9.6, fabric_clk 9.4
          9.4  u_axi_write_master.awaddr[30]$_DFFE_PP_/SI <- u_axi_write_master.burst_window_last[5]$_DFFE_PP_/QN
          9.6  u_peak_tracker.line[36][1]$_DFF_P_/SI <- u_peak_tracker.line[62][1]$_DFF_P_/QN
          9.7  u_window_sequencer.g_slot[1].peak_y_held[0]$_DFFE_PP_/SI <- u_window_sequencer.g_slot[2].peak_y_held[8]$_DFFE_PP_/QN
      core_clk: 10592 sinks, latency 134.7 to 148.0 ps, spread 13.3 ps
      fabric_clk: 924 sinks, latency 74.5 to 89.2 ps, spread 14.7 ps
    shift SS worst setup (ps, endpoint <- startpoint)
      by path group: asynchronous 9408.0, core_clk 7579.5, fabric_clk 7551.0, path delay 731.5
        731.5  u_read_fifo.u_write_pointer_sync.stage[0][1]$_DFF_PN0_/D <- u_read_fifo.write_gray[1]$_DFFE_PP_/QN
        750.6  u_read_fifo.u_write_pointer_sync.stage[0][0]$_DFF_PN0_/D <- u_read_fifo.write_gray[0]$_DFFE_PP_/QN
        759.0  u_read_fifo.u_write_pointer_sync.stage[0][4]$_DFF_PN0_/D <- u_read_fifo.write_gray[4]$_DFFE_PP_/QN
    shift FF worst hold (ps, endpoint <- startpoint)
      by path group: asynchronous 57.8, core_clk 9.6, fabric_clk 9.4
          9.4  u_axi_write_master.awaddr[30]$_DFFE_PP_/SI <- u_axi_write_master.burst_window_last[5]$_DFFE_PP_/QN
          9.6  u_peak_tracker.line[36][1]$_DFF_P_/SI <- u_peak_tracker.line[62][1]$_DFF_P_/QN
          9.7  u_window_sequencer.g_slot[1].peak_y_held[0]$_DFFE_PP_/SI <- u_window_sequencer.g_slot[2].peak_y_held[8]$_DFFE_PP_/QN
    global route overflow: 1 gcell edges (1 horizontal, 0 vertical)

The project's own checks passed on the same layout (``make own-checks own-checks-test``, 1 minute): no shape on M8, M9 or their vias and none in the reserved M7 bands; SLVT 0.85% of logic cells; die 203.418 x 145.260 um (ratio 1.4004) at 52.00% starting utilization; all 16 chains (11,401 flops) shifted correctly; no unknown control output in the four-state simulation of the RTL and of the netlist; no clock-tree pin over 60 ps at any corner in either mode. Each also failed on its damaged input.

What was not checked: global routing leaves one M6 edge of overflow over the read FIFO, where tile RAM 1's read data crosses to the window function, though detailed routing is clean. The SRAM models are typical only, so every path, power and drop figure that touches a macro is an estimate. The equivalence and gate-level checks compare with scan and test mode held at 0, and the three mutants that survive in control logic are listed in the bench notes.
