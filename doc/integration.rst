Integration notes
=================

Tuxford-SRU is delivered as a hard block for the SoC top: GDS, an abstract LEF, Liberty timing views at the slow and fast corners, the final netlist, SPEF and the block's SDC. ``make`` builds every one of them from the repository (see the README for the targets). This page lists what you need when you place the block and connect it.

Clocks and resets
-----------------

Connect ``core_clk`` to the 1,039.5 MHz processing clock and ``fabric_clk`` to the 800 MHz clock of the AXI fabric. The two are treated as asynchronous, and every path between them inside the block passes through a synchronizer or a Gray-coded FIFO, so no timing relation between them is needed at the top.

Each reset may be asserted at any time and in any order, asynchronously. Hold each one low for at least 16 cycles of ``core_clk`` and 16 cycles of ``fabric_clk``, with both clocks running. After a reset, wait for ``desc_ready`` before counting on the block; it rises only when both domains are out of reset and any drain of AXI bursts has ended. A fabric reset alone discards the windows in flight and sets ``desc_error``, so resend every descriptor that has not given ``desc_done``.

Hold ``test_mode`` and ``scan_en`` at 0 in functional use.

AXI ports
---------

Both masters are AXI4 without IDs, with 64-bit data and INCR bursts of two or four beats. The read master keeps up to 32 bursts outstanding, which sustains the window rate for a read latency up to about 1 us (32 bursts of 32 bytes cover one window's 2 KB in two round trips inside the 2,032 ns window period). With more latency the rate falls in proportion. The write master stores 1 KB per window and keeps up to 32 bursts awaiting their response.

Pins and floorplan
------------------

The block is a rectangle with its width 1.4 times its height. The descriptor port and ``core_clk`` are on the west edge, both AXI ports and ``fabric_clk`` on the south edge, and the resets, test and scan pins on the east edge. Signal pins are on M4 and M5. The block draws nothing on M8 or M9, and nothing in the SoC's reserved M7 bands (4.8 um wide on a 14.4 um pitch from the block's west edge), so the top can route across the block there.

Power
-----

VDD and VSS are fed at the block's boundary only: at the ends of the M7 straps on the north and south edges, and at the ends of the M6 straps on the east and west edges. Connect the top's grid to those strap ends. The block's static IR drop is analysed with those feed points as its only sources.

Timing at the boundary
----------------------

Port budgets are 430 ps for the descriptor port and 500 ps for the AXI ports, counted from the mean clock arrival at the block's registers. Every input is characterized with a ``BUFx4_ASAP7_75t_L`` driver and every output with a 10 fF load.
