Run 10: release 1.2 write-master recovery in metal alone
=========================================================

Run 10 makes the release 1.2 change, the write master's rule for stray write responses, as a change in metal alone on the routed layout of release 1.1, with the spare gates that release 1.1 placed. It was made in the working build, not from a clean checkout: the release 1.1 layout there had been rebuilt by run 09's steps, ``make metal`` applied the change, and ``make signoff SIGNOFF_FLAGS=--record`` signed it off with the configuration ``tuxford_sru_1_2``.

Start
-----

``make start-1.2`` checks the rebuilt release 1.1 DEF against the full SHA-256 committed in ``eco/1_2/start.mk``. Run 09's clean rebuild matched the 16-digit prefix of its record, and its full hash is the one committed::

    27e5bdb9151f1efb79ba2fae2f0fb7214fdbd4d2bc61867db7219e1a9ed77fa5  build/patch/final.def

Changed registers
-----------------

The patched copy of the RTL (``eco/1_2/axi_write_master.patch``) was synthesized with the release's script (46,768 cells, against 46,715 for release 1.1). The equivalence tool compared the two syntheses with the registers paired, and the points that differ are the data inputs of exactly the registers listed in ``eco/1_2/changed_registers.txt``: the six bits of ``response_pointer``, ``done_toggle``, ``error_toggle``, ``error_pending`` and ``error_quiet``.

Mapping
-------

In the release 1.1 netlist the response pointer steps on net ``_1201_`` (``axi_wr_bvalid`` and not in reset, an AND2 beside the pointer) and holds on net ``_1200_`` (neither valid nor in reset). ``_1201_`` also feeds the done toggle's logic and, with ``bresp``, the error logic; ``_1346_`` is the pending error. The new logic needs the equality of the response and data pointers. Each pointer register gives only QN, and an inverter beside each gives the true value, so every spare form of XOR or XNOR can take its pair of polarities. The nearest cluster, cluster 3 at (192.0, 12.6) um, lies beside the data pointer and 6 to 9 um from the response pointer, and it holds the whole change. The plan's review had placed two clusters at about (92, 53) and (112, 53) um; those are clusters 10 and 11, about 90 um from the write master, and are not used.

.. list-table:: Spare gates used (``eco/1_2/connections.txt``)
   :header-rows: 1

   * - Gates
     - Function
     - Nets tapped
   * - spare_03_20 (XOR2), 03_21 (XNOR2), 03_16 (AOI22), 03_17 (OAI22), 03_18 and 03_19 (AO22)
     - one comparison for each of the six pointer bits
     - QN of ``response_pointer[0..5]`` (``_2375_`` to ``_2380_``), the true values ``_2714_``, ``_2713_``, ``_2712_``, ``_2709_``, QN of ``data_pointer[0..5]`` (``u_axi_write_master._0310_`` to ``_0315_``), the true values ``_0423_``, ``_0425_``, ``_0435_``, ``_0438_``
   * - spare_03_10, 03_09 (NOR2), 03_06, 03_07 (NAND2), 03_11 (NOR2)
     - the six bits joined into ``response_stray``
     - none
   * - spare_03_14 (OAI21), 03_04 (INVx2)
     - ``response_counted``: a taken response that is not stray
     - ``_1201_``
   * - spare_03_12 (AOI21), 03_05 (INVx2)
     - ``response_hold``: no response taken, or a stray one
     - ``_1201_``, ``_1200_``
   * - spare_03_13 (AOI21), 03_00 (INVx1)
     - ``error_stray_or_pending``: a stray response taken, or the pending error
     - ``_1201_``, ``_1346_``

Fifteen load pins move: eight from ``_1201_`` to ``response_counted`` (the six pointer bits and the done toggle's AO331), six from ``_1200_`` to ``response_hold``, and the error logic's AO221 input from ``_1346_`` to ``error_stray_or_pending``. The AO221 keeps ``_1201_`` with ``bresp``, so a response with SLVERR or DECERR is flagged whether or not it is stray. In all, 17 spare gates are used (74 pins connected), 17 nets are created and 44 nets are touched. The edit changed no cell, and ``make metal-proof`` proved the edited netlist equal to the patched RTL register by register before routing (EQUIVALENT, scan held off); ``make metal-proof-test`` shows the same proof finding the unedited release 1.1 layout different.

A first mapping took ``axi_wr_bvalid`` (net ``net490``) and the reset net ``net932`` directly, which needs fewer moved pins. It was dropped before it was tried, because both nets have wiring on M5 and rerouting them on M2 to M4 would have changed M5. The mapping above taps only nets whose wiring lies on M1 to M4.

Route
-----

``scripts/def_hold.py`` turned every other net of the edited DEF into special wiring of the same shapes (58,758 nets, 401,668 wires, 470,800 vias, 52,577 patches). ``flow/metal_route.tcl`` routed the 44 nets on M2 to M4 in that scratch layout: global route 0.2 s, detailed route 6.6 s, 0 violations, 0 antenna faults. ``scripts/def_splice.py`` checked that every held net kept its shapes, took the 44 nets' 1,351 shapes into the edited DEF, and checked that every other net's text and every line outside the nets is unchanged and that nothing is above M4. ``flow/metal_finish.tcl`` read the result, restored the global connections, the spares' dont_touch and the locked cells, and the flow's final report and GDS followed.

.. list-table:: Mask layers against release 1.1 (``scripts/mask_layers.py``, XOR of the two GDS files, library cells compared by instance)
   :header-rows: 1

   * - Layers
     - Result
   * - M1, V1, M2, V2, M3, V3, M4
     - changed (1.1, 0.9, 14.2, 1.6, 53.8, 1.9 and 68.6 um2 of difference)
   * - V4, M5, V5, M6, V6, M7, pins and labels
     - unchanged
   * - library cells (128,971 instances)
     - unchanged

So the re-spin needs new masks for M1 to M4 and V1 to V3 only.

Sign-off
--------

The whole sign-off of ``tuxford_sru_1_2`` with ``--record`` ended in SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, and record, which this run wrote). The figures are committed in ``runs/signoff.csv``. From the report::

    PASS  frozen       15 of 15 items passed
        note: logic: frozen.except allows 10 changes
    PASS  equiv        6 of 6 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF PASS tuxford_sru_1_2: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Frozen figures
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 44
   * - ports, pins, pin order, outline, clock tree, placement, base layers, logic
     - 0 changes each
   * - M5, M6, M7, V4, V5, V6
     - 0 changes each

The fault ``stray_rule_1_1`` puts the release 1.1 write master back into the copy, and the bench catches it: ``caught by bench:run/test=errors: BENCH FAIL: 5 errors``. The same failure was seen in the errors, reset_fabric and reset_both runs when the bench was written, with lines such as ``desc_error still 0 5 core edges after the stray write response`` and ``desc_ready still 0 2000 cycles after the reset ended``.

.. list-table:: Slack against release 1.1 (run 09), sign-off, ps
   :header-rows: 1

   * - Path
     - Release 1.1
     - Release 1.2
   * - setup at SS: ``core_clk``, ``fabric_clk``, shift mode
     - +35.9, +379.7, +784.6
     - +35.9, +379.7, +784.6
   * - hold at FF: ``core_clk``, ``fabric_clk``, shift mode
     - +7.2, +10.1, +7.2
     - +7.2, +10.1, +7.2
   * - ``axi_wr_bvalid`` to the response pointer, setup at SS, 500 ps input delay (flow timer on the final SPEF)
     - +462.5
     - +429.1 (through ``response_counted``), +429.4
   * - ``axi_wr_bresp`` to the error logic, setup at SS (flow timer)
     - +515.0
     - +515.0
   * - ``response_stray`` paths, setup at SS (flow timer)
     - (none)
     - +758.6
   * - from ``axi_wr_bvalid``, hold at FF, worst (flow timer)
     - +21.2
     - +39.3

The detour through cluster 3 costs the ``axi_wr_bvalid`` path 33 ps of its 462 ps, and the 500 ps AXI input budget still leaves 429 ps. No path of the worst three in any group changed. Other figures are as in release 1.1: IR drop 2.96% VDD (20.7 mV), power 88.0 mW, window rate 2,112 cycles, port skew 10.7 ps, coverage 100% of lines and 98.5% of branches, mutants 30 of 30 and 19 of 20 in control (the known survivor, ``output_active`` of pipeline 0).

Checked and not checked
-----------------------

- The sign-off's DRC runs its deck on 63 of the die's 315 windows. Windows 12 and 22 of this run cover x 180 to 203 um and y 9 to 30 um, which holds cluster 3, the pointers and every new wire, so the change was checked in full.
- In the scratch route the held clock nets carry no non-default rule, so the new wires were kept only to the LEF spacing next to them. The sign-off's routing check notes the same for the whole layout.
- The finished database has no routing guides. The final report and the GDS do not need them.

Run times
---------

On 8 threads, with other jobs sharing the machine: synthesis 23 s, comparison of the syntheses 4 s, edit 3 s, proof 3 min, hold 12 s, route 9 s, splice 26 s, final report and GDS about 1 min, mask layer list 2.3 min, views about 2 min, sign-off 42 min.
