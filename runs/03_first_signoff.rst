Run 03: first whole sign-off
============================

The routed layout of run 02 (commit 70bad2c, seven-layer GDS after the ECO) was given to the whole sign-off run in both modes at the SS, TT and FF corners, with the seven-layer RC rules and the grid's 166 feed points per rail at the die edge. It took 29 minutes with 8 cores and ended::

    SIGNOFF FAIL tuxford_sru (not signed off): 25 passed; failed: structure, crossings, ir, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +50 / +110 / +132 ps
   * - hold slack, func SS / TT / FF
     - +26 / +17 / +7.5 ps
   * - setup slack, shift SS
     - +743 ps
   * - clock skew, port skew, clock slew at TT
     - 33 ps, 13 ps, 33 ps
   * - power at the workload (macros)
     - 87.8 mW (63.8 mW)
   * - static IR drop, VDD / VSS
     - 3.29% / 3.19%
   * - DRC violations beyond a stock block's
     - 0
   * - coverage, lines / branches
     - 100% / 98.3%
   * - mutants caught, all / control
     - 100% / 85%
   * - window cycles (workload run)
     - 2,111

Timing, electrical rules, clocks, constraints, exceptions, placement, macros, grid, routing, power, DRC, LVS, gatesim, equivalence with the synthesized netlist and with the RTL, coverage and mutants all passed.

The failures, and what followed:

- ``structure``: 32 constant outputs (the AXI size, burst, low address and length bits that the interface fixes) and the unread ``axi_rd_rlast`` were not listed. They are now listed under ``[[allow]]`` with their reasons.
- ``crossings``: 160 crossings had no entry. They are now listed by scheme: the synchronizers of the ready report, toggles, Gray pointers and request toggles; the reset crossings into the synchronizers; the request payloads as qualified data; and, as scheme other (taken on its reason and not verified), the registered copy of each synchronized reset, which may resolve a cycle late on assertion.
- ``ir``: the drop is 15 to 17 mV over the middle of the die and peaks at 23.1 mV (VDD) and 22.3 mV (VSS) at the two-clock RAMs near the south edge, over the 21 mV of 3%. The plan assumed 55 mW; the workload gives 87.8 mW, most of it in the macros. Run 04 changes the grid.
- ``record``: there was no ``runs/signoff.csv`` yet; the next whole run writes it.
