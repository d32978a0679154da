Run 02: clock trees, routing and the routed ECO
===============================================

The placed design of run 01 was taken through clock trees, global and detailed routing, filler, the seven-layer GDS and an ECO stage on the routed database. Slack in ps, setup at the slow corner and hold at the fast one, from ``make report``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup core_clk
     - Hold core_clk
     - Overflow
     - DRC
     - Cells
     - Util %
   * - place
     - +57
     - -15
     -
     -
     - 49,198
     - 56.2
   * - cts
     - +45
     - +10
     -
     -
     - 52,337
     - 57.4
   * - grt
     - +27
     - +10
     - 0
     -
     - 53,092
     - 57.6
   * - route
     - +40
     - +5
     -
     - 0
     - 53,092
     - 57.6
   * - eco
     - +39
     - +10
     -
     - 0
     - 53,107
     - 57.6

The core tree has 220 to 247 ps of latency and 27 ps of skew. The ECO added 15 hold buffers. Hold repair adds about 3,300 buffers in all, most of them for the 50 ps hold of the SRAM data inputs. The worst path after routing is in the cross-power multiplier (``product_imag`` from ``a_real``, +76 ps in the flow's own report), set by the depth of its adder tree and by one operand bit that fans out to 17 loads.

Scan chains are now stitched again on the final global placement, in bands of equal count that start and end at each chain's ports, and reordered by clock leaf after the tree. Scan wire fell from 27.6 mm to 18.3 mm, and 24.3 mm after the leaf ordering, which cut the scan-input endpoints that need hold repair from 2,624 to 500.

Two sign-off misses were found on the way and fixed before the final layout:

- Scan shift timed both reset inputs as live. A reset crossing into the fabric domain missed by 1.4 ns in shift mode, and removal at the reset synchronizers by 44 ps. Both resets are now held inactive by case analysis while the chains shift, as any tester holds them.
- The flow's constraint check left shift mode's held resets in force for the whole flow, so the reset ports got no input buffers (``port_buffers`` failed) and ``fabric_rst_n`` to ``axi_wr_awvalid`` missed by 8 ps. The check now reads the functional constraints into a fresh mode.

After these fixes the sign-off groups ``slack``, ``electrical`` and ``clocks`` passed (48, 13 and 16 items), as did ``placement``, ``macros``, ``grid`` and ``routing``; ``antenna`` is N/A because the kit has no antenna rules. Sign-off read setup +53 ps (func, SS), hold +6.7 ps (func, FF), clock skew 33 ps, port skew 13 ps and clock slew 33 ps at TT. The IR analysis, DRC, LVS and power were not run in this run.
