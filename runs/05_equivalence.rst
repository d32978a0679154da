Run 05: equivalence with the registers paired
=============================================

Up to run 04 the placed netlist was proved against the RTL with the registers free to settle, because a register-by-register proof stopped without an answer on 36 RTL register bits that synthesis had removed as unread. The checker listed them as registers without a partner:

.. list-table:: Register bits without a partner in the netlist
   :header-rows: 1

   * - Register (RTL)
     - Bits
     - Read by
   * - ``u_window_function.weight_low``
     - [3:0]
     - ``weight_rounded``, of which only [15:8] is kept
   * - ``u_window_function.prev_low``, ``u_window_function.cur_low``
     - [3:0] of each
     - ``prev_rounded`` and ``cur_rounded``, of which only [15:5] is kept
   * - ``u_fusion.product_q``
     - [2:0] of each of the eight lanes
     - ``rounded``, ``(product_q + 8) >>> 4``, of which only [7:0] is kept

The window function forms each 8 x 8 product from two 8 x 4 halves and registered the low half at its full 12 bits. The next stage adds it to the high half shifted up by four and to the rounding constant (128 for the weight, 16 for the pixels), and both have zeros in the four low bits. The low four bits of the low half therefore pass unchanged into sum bits that are dropped and never carry into a kept bit. The fusion unit registered the full 14-bit weighted difference, and the rounding adds 8, so its three low bits go the same way. The bits are dead. They reach no output in any mode, and synthesis sees through the adder that reads them.

The RTL freeze allows their removal for this reason. The low halves are now registered as [11:4] and ``product_q`` as [13:3] of each lane, and the adders take them at the same weight with zeros below. Each changed module was synthesized from the new RTL and proved equal to its run 04 RTL from the first cycle, for any start state of the new registers (window function 1.5 s, fusion 13.8 s). A copy that also dropped ``prev_low[4]`` was found to differ at ``prev_data[0]``. The testbench gave the same results on both RTL versions in all 12 of its runs (16 of 16 items, 2,111 window cycles), and apart from the simulator's run time the logs are identical line for line. Synthesis gives the same 46,923 cells, 11,516 flip-flops and 7,102.3 um2 as before, with 211 instead of 247 register bits removed.

A second fault then came to light. The kit's Liberty names each flip-flop's state for its QN pin, so a paired register holds the complement of its RTL register, and the proof of the new netlist ended with 1,677 points that seemed to differ. The checker accepts complemented pairs only where every clock and clear is plain. That rule refuses the asynchronous clears of the 111 synchronizer and FIFO pointer flip-flops, because they pass through the test-mode bypass of the reset synchronizers. The proof now reads copies of the two SEQ libraries in which each flip-flop's state is named for Q, which leave every pin as it was. Before each proof every rewritten cell is proved equal to the kit's in both directions (32 instances, about a second in all). The cell with both a set and a reset is compared once with each held off, because the two models differ only where both end together. A copy with clear and preset left unswapped is found to differ.

.. list-table:: Equivalence of the placed netlist with the RTL (4 threads)
   :header-rows: 1

   * - Registers, flip-flop models
     - Netlist
     - Result
     - Wall time
   * - free to settle, kit's
     - run 04
     - equal
     - 29 s
   * - paired, named for Q
     - run 04
     - no answer, 36 registers without a partner
     - 19 s
   * - paired, kit's
     - run 05
     - no answer, 1,677 points seem to differ
     - 180 s
   * - free to settle, kit's
     - run 05
     - equal
     - 32 s
   * - paired, named for Q
     - run 05
     - equal, register by register from the first cycle
     - 114 s and 136 s
   * - paired, named for Q, one gate damaged
     - run 05
     - differs at ``desc_ready``, with the damaged gate ``_3431_`` as the suspect
     - 57 s

The run 05 netlist was synthesized and placed from the changed RTL in a build folder of its own. The layout of run 04 has not been rebuilt from it, so the routed layout and the sign-off still rest on the old RTL. The names of the ``product_q`` flip-flops change with the new widths.

What the proof does not check: with two clocks the checker's rule against pulses is off, so glitches on clocks and resets and the clock crossings are not looked for. ``scan_en`` and ``test_mode`` are held at 0, so the scan chains and the reset bypass are left to the scan shift simulation. The nine macros are compared at their pins. A further 180 RTL register bits that nothing reads at all, such as the two high bits of each ``product_q`` lane, have no partner and are counted on the RTL side only. The models named for Q are proved equal to the kit's only for flip-flops with at most one asynchronous control in use, which holds for every register of this design.
