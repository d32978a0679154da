Run 18: layouts of release 2.1
==============================

Run 18 lays out the release 2.1 RTL at 0.8417 ns in release 2.0's outline, with its pins, feed points, grid and macro places, from synthesis through the ECO stage, in the working build on 8 threads. Each layout is the whole flow and takes about three and a half minutes to the routed ECO database. Slack is the flow's own, setup at SS and hold at FF, in ps, as ``make report`` prints it. Global-route overflow is the number of gcell edges over their adjusted capacity (the router's reserve of 25% of the tracks) when global routing ends and again after its repairs. Every layout routed with 0 violations. The sign-off figures of layout G are in run 19.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed
     - Tree
     - Global route, overflow
     - Routed and ECO, setup / hold
     - Kept
   * - A: macro clocks gated, each gate two levels above the nearest register leaf
     - -18.3, reset path -183.0
     - +9.1, 55,511 cells
     - +8.4, 1 / 1 edge
     - +15.0 / +3.2 before the ECO stage's hold repair
     - no: memories clocked up to 40 ps after the registers
   * - B: A with each gate raised while its memory is clocked 10 ps or more after the mean register arrival
     - -18.3, reset path -183.0
     - +2.8, 54,635 cells
     - +9.2, 1 / 1 edge
     - +7.8 / +10.0
     - no: RTL changes followed
   * - C: B with the unread multiplier bits removed, the register enables and a data enable on the tile RAMs' read registers
     - -27.6, reset path -202.6
     - +2.6
     - +3.3, 11 / 7 edges
     - +10.2 / +10.1
     - no: overflow
   * - D: C with the tile RAMs' read registers gated, their gates hung early
     - -1.9, reset path -173.9
     - +4.8
     - +13.1, 2 / 2 edges
     - +18.1 / +10.1
     - no: overflow
   * - E: D with a 6 um band in front of the register files' pin edges
     - -110.4, reset path -236.5
     - +3.5
     - +25.2, 15 / 1 edges
     - +31.0 / +10.2
     - no: overflow
   * - F: E with global placement kept out of the pockets above the register files, and the tile fetch and the read FIFO's read registers in a region in front of the read FIFO's pin edge
     - -17.2, reset path -135.5
     - +3.1, 54,131 cells
     - +17.1, 1 / 1 edge
     - +25.2 / +10.3
     - no: 66.7 ps of clock slew at SS at the raised fabric gates
   * - G: F with a buffer of its own for a gate whose raise would leave more than 45 ps of estimated slew at its clock pin
     - -17.2, reset path -135.5
     - +2.7, 54,243 cells
     - +26.4, 2 / 1 edges
     - +37.7 / +10.1
     - yes

Layouts A and B were built from the first release 2.1 RTL, which gates each macro clock pin by its access enable and gives the macros' read registers the access of the cycle before as their enable. The tree step of A hung each gate two levels above the nearest register leaf. The tree's depth varies, so that leaf was often a level below its neighbours, and the memories were clocked up to 40 ps after the registers at FF (the write FIFO's write clock at 151.1 ps against 118.4 ps at the register that launches into it). Hold repair then put 876 more cells into the tree stage than in B, many of them at the macro inputs. B raises each gate one level at a time while its macro pin's clock arrives 10 ps or more after the mean register arrival of its clock at SS, and its memories are clocked 22 ps before to 10 ps after that mean. The sign-off's power check gave 71.37 mW for A and 71.30 mW for B, against 96.12 mW for release 2.0, so the macro clock gating saves 24.8 mW, against the 24.4 mW that the power study (run 17) estimated. B was also signed off whole as a trial and passed every check but the record, which had no row yet for ``tuxford_sru_2_1`` (setup +14.5 ps, hold +8.4 ps, drop 2.27%, port skew 7.7 ps).

The gain of each change, from the sign-off's instance power of release 2.0 (run 15) and of layout G (run 19), at the workload's activity on the TT corner, against the power study's estimate (run 17):

.. list-table:: Measured gain by change
   :header-rows: 1

   * - Change (line of the study)
     - Release 2.0
     - Release 2.1
     - Gain
     - Estimated
   * - Macro clocks gated by their access enables (macro clocks): the nine macros' Liberty power, with their clock gates and pin buffers
     - 34.60 mW
     - 10.11 mW
     - 24.49 mW
     - 24.38 mW
   * - RAM read registers behind a gate of their own (registers behind no gate): tile, transpose and register file read registers, with their gates
     - 1.26 mW
     - 0.62 mW
     - 0.64 mW
     - 0.94 mW of clock pins in all
   * - Register enables (registers behind no gate that hold their data): the descriptor unit's held beat and the AXI masters' burst records, with the new gate
     - 0.19 mW
     - 0.00 mW
     - 0.19 mW
     - 0.19 mW
   * - Whole block (sign-off power)
     - 96.12 mW
     - 70.54 mW
     - 25.58 mW
     - 

The rest of the change, 0.25 mW, is spread over the logic, whose placement and repairs differ.

Layout C brought in the RTL changes that followed: the 228 register bits that synthesis had removed from the multiplier stages, the register enables of the descriptor unit and the AXI masters, and the gate name of the transpose RAM. Its global route overflowed by 11 edges at the read FIFO's pin edge, with the read nets of tile RAMs 0 and 1 among them: the data enable on the tile RAMs' read registers added a hold multiplexer on each bit, all driven by the access flag, and the placer pulled the read registers of slots 0 and 1 from beside their macros (x = 45 to 54 um in release 2.0) to x = 93 to 97 um, beyond the read FIFO. Layout D gates those read registers instead, like the transpose RAMs' and the register files', and the tree step hangs their gates early (``EARLY_CLOCK_GATES``). In D the four gates already came 1.6 to 4.4 ps after the register mean, so none was raised, and setup at SS rose to +18.1 ps.

Layouts D to F and the variants below ended global route with a few edges over their adjusted capacity, every one on M4 or M6 at a register file's pin edge, in the channel under the register files or in the pocket above them. Release 2.0's layouts of run 14 were on the same edge: two of its five overflowed by three edges at the read FIFO's pin edge. Each variant below is the whole flow in a scratch build with the settings named, and each changes one thing that the congestion report of an earlier layout pointed at.

.. list-table:: Variants of the congestion study (global-route overflow when routing ends and after its repairs)
   :header-rows: 1

   * - Variant
     - What the report pointed at
     - Overflow
     - Routed and ECO setup
   * - E with a placement density of 0.60
     - cells packed at the pin edges
     - 15 / 2
     - +19.8
   * - D with a placement density of 0.60
     - the same
     - 7 / 2
     - +11.9
   * - E without the interior M6 straps
     - M6 capacity at the pin edges
     - 10 / 1
     - +37.3
   * - D with the pocket kept clear
     - the pocket above the write FIFO, on M6 past tile RAM 2
     - 5 / 5
     - +20.0
   * - E with the pocket kept clear
     - the same
     - 3 / 3
     - +26.0
   * - E with the pocket and the channel under the register files kept clear
     - the channel under the write FIFO
     - 2 / 1
     - +26.5
   * - E with the pocket kept clear and M2 at 15% reserve
     - M2 used to 14%, M4 and M6 to 25%
     - 3 / 1
     - +17.4
   * - the last two together
     - both
     - 2 / 2
     - +21.7
   * - E with the pocket kept clear, without the interior M6 straps
     - M6 capacity
     - 7 / 7
     - +34.3
   * - the same with the channel kept clear
     - both
     - 2 / 2
     - +32.4
   * - F with the channel kept clear
     - the channel under the write FIFO
     - 10 / 2
     - +17.0
   * - F with global route untimed
     - timed nets taking the direct track
     - 1 / 1
     - +18.0
   * - E with the pocket kept clear and global route untimed
     - the same
     - 6 / 6
     - +10.4

The pocket above each register file, between its top and the top of the tile RAM behind it, is reached from the far side of that tile RAM only over it, on M6; keeping global placement out of it removed the overflow there in every layout. The read FIFO's read registers and the tile fetch, which writes all four tile RAMs, stood in front of the read FIFO's pin edge in release 2.0 (x = 89 and 91 um) and in B, and west of it beside tile RAM 1 in C to E (x = 54 to 81 um), where the read FIFO's 64 read nets ran back over the macro on M6. The region of F holds them in front of the pin edge, and the overflow there is gone. The interior M6 straps, the placement density and the M2 reserve moved the overflow about without removing it, and none was kept.

F keeps one edge one track over its adjusted capacity, and so does G, in the channel under the write FIFO's south corner (x = 116.3 um, y = 6.8 um), where read nets of tile RAMs 2 and 3 and the fusion's nets run under the register file; the edge has free tracks and detailed routing is clean. This is a miss against release 2.0, whose final layout had none, and is listed in the specification's Known limitations.

The reset-to-handshake class (``core_rst_n`` to ``desc_ready``) fails at placement in every layout and meets from the tree on, as in release 2.0 (F: -135.5 placed, -14.3 after the tree before its repair, +17.9 at global route, +29.3 routed). Placed setup of ``core_clk`` in F and G lies within 2.1% of the period.

Layout F was signed off whole and passed every check of the sign-off command but the record (setup +29.4 ps, hold +8.5 ps, 70.56 mW), but the own clock slew check found 66.7 and 65.6 ps at SS at the clock pins of the two fabric-clock gates. Both had been raised from a level-two net, driven by a ``BUFx4`` 50 um away, onto the level-one net of the fabric tree, whose driver also stands 50 um from them beside the AXI logic. The fabric tree has no branch near the register files' clock pins. In G a raise that leaves more than 45 ps of estimated slew at the gate's clock pin (``MACRO_GATE_SLEW``) puts a ``BUFx12f`` of the gate's own at the upper net's driver instead, and the raise ends there. Both fabric gates took such a buffer (``macro_gate_buffer*``): their registers' mean is met within 1.0 and 4.3 ps, with 24.5 and 30.8 ps of estimated slew at the gates, and the worst clock pin of G is 58.1 ps at SS, at transpose RAM 1's gate, which was not raised.

Figures of layout G (``make report``)::

    stage      setup core_clk  setup fabric_clk  setup asynchronous  setup path delay  hold core_clk  hold fabric_clk  hold asynchronous  overflow  DRC  cells  area um2  util %  time s
    place      -17.2/-75       186.5/0           447.9/0             -135.5/-136       -15.0/-2709    -40.3/-2519      17.2/0             -         -    51986  8601      57.9    22
    cts        2.7/0           308.9/0           405.8/0             -2.8/-3           10.0/0         10.0/0           17.6/0             -         -    54243  8877      58.9    26
    grt        26.4/0          308.4/0           392.6/0             13.2/0            10.1/0         10.0/0           21.5/0             2         -    54964  8960      59.2    10
    route      37.9/0          319.0/0           424.8/0             27.2/0            4.8/0          5.3/0            20.9/0             -         0    54964  8960      59.2    9
    finish     37.7/0          318.7/0           424.6/0             27.1/0            4.9/0          5.3/0            20.9/0             -         -    54964  8960      59.2    15
    eco        37.7/0          318.7/0           424.6/0             27.1/0            10.1/0         10.1/0           20.9/0             -         0    54974  8961      59.2    9

The tree stage writes each memory clock's arrival and the hold at the memory's inputs before routing starts. Every core-clock gate of G hangs where the tree step first put it, two levels above the nearest leaf, and the two fabric-clock gates hang behind their own buffers. When they were hung, the memories were clocked 1.0 to 26.0 ps before the mean register arrival of their clock at SS (the core clock's at 252.7 ps, the fabric clock's at 180.0 ps, both estimated at placement), and hold at their inputs is +10.3 ps or more at FF after the tree's repair. The read FIFO's write clock, which takes ``axi_rd_rdata`` from the port, arrives at 184.4 ps at SS against the fabric registers' 180.0 ps, 4.4 ps apart, inside release 2.0's port skew of 8.9 ps.

.. list-table:: Memory clocks of layout G after the tree and its repair (``4_1_macro_clocks.rpt``, ps): arrival at the pin, skew of the worst hold path into the memory as the timer gives it, negative where the memory is clocked after the launching register (for the read FIFO's write clock the launch is the port), and the worst hold at its inputs with the 50 ps of the macro's hold time
   :header-rows: 1

   * - Pin
     - Clock
     - Arrival SS / FF
     - Skew SS / FF
     - Hold SS / FF
   * - ``g_pipeline[0].u_fft.u_transpose_ram.u_macro/clk``
     - ``core_clk``
     - 232.6 / 140.7
     - -9.8 / -4.5
     - 70.7 / 15.6
   * - ``g_pipeline[1].u_fft.u_transpose_ram.u_macro/clk``
     - ``core_clk``
     - 241.9 / 146.7
     - -13.6 / -10.0
     - 76.6 / 14.7
   * - ``g_pipeline[2].u_fft.u_transpose_ram.u_macro/clk``
     - ``core_clk``
     - 230.4 / 138.8
     - 3.3 / -2.6
     - 79.0 / 14.3
   * - ``g_slot[0].u_tile_ram.u_macro/clk``
     - ``core_clk``
     - 232.0 / 139.9
     - -10.4 / -6.1
     - 87.0 / 22.9
   * - ``g_slot[1].u_tile_ram.u_macro/clk``
     - ``core_clk``
     - 233.4 / 141.3
     - -11.8 / -7.6
     - 82.0 / 18.0
   * - ``g_slot[2].u_tile_ram.u_macro/clk``
     - ``core_clk``
     - 245.8 / 149.9
     - -29.2 / -20.9
     - 68.3 / 17.7
   * - ``g_slot[3].u_tile_ram.u_macro/clk``
     - ``core_clk``
     - 243.3 / 148.1
     - -24.4 / -19.3
     - 69.3 / 12.3
   * - ``u_read_fifo.u_ram.u_macro/wclk``
     - ``fabric_clk``
     - 184.4 / 110.2
     - -194.4 / -120.2
     - 63.6 / 10.3
   * - ``u_read_fifo.u_ram.u_macro/rclk``
     - ``core_clk``
     - 229.9 / 137.1
     - -9.7 / -5.7
     - 71.8 / 20.3
   * - ``u_write_fifo.u_ram.u_macro/wclk``
     - ``core_clk``
     - 228.9 / 137.3
     - 2.6 / -2.4
     - 81.6 / 16.1
   * - ``u_write_fifo.u_ram.u_macro/rclk``
     - ``fabric_clk``
     - 175.7 / 104.1
     - -17.4 / -17.3
     - 99.6 / 27.7

Not judged here: the sign-off checks of F, which run 19 gives.
