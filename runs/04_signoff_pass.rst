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

The project's own checks passed on the same layout (``make own-checks own-checks-test``, 1 minute): no shape on M8, M9 or their vias and none in the reserved M7 bands; SLVT 0.85% of logic cells; die 203.418 x 145.260 um (ratio 1.4004) at 52.00% starting utilization; all 16 chains (11,401 flops) shifted correctly; no unknown control output in the four-state simulation of the RTL and of the netlist; no clock-tree pin over 60 ps at any corner in either mode. Each also failed on its damaged input.

What was not checked: global routing leaves one M6 edge of overflow over the read FIFO, where tile RAM 1's read data crosses to the window function, though detailed routing is clean. The SRAM models are typical only, so every path, power and drop figure that touches a macro is an estimate. The equivalence and gate-level checks compare with scan and test mode held at 0, and the three mutants that survive in control logic are listed in the bench notes.
