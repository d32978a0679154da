Run 06: a channel under the two-clock RAMs, and what it costs the grid
======================================================================

Run 04 signed off with one gcell edge of global-route overflow, on M6 over the read FIFO's register file::

    violation type: Horizontal congestion
        srcs: net:_0974_ net:_0983_ net:_0986_ net:_0999_ net:_1040_ net:u_read_fifo.u_ram._041_ net:u_read_fifo.u_ram._042_
        comment: capacity:6 usage:7 congestion:1
        bbox = (86.0700, 5.7000) - (86.6400, 6.2700) on Layer -

The five top-level nets run from the read data registers of tile slots 0 and 1 to the slot multiplexer of the window function. Those registers stood in the 5.5 um band of rows under tile RAM 1 (x 63 to 75 um, y 4.6 to 5.1 um), and the window function between the two register files (x 92 to 95 um, y 7 to 16 um). The read FIFO's register file stood on the south edge and blocks M1 to M4, so every net from the west pair of tile slots to the window function had to cross it on M6, at the height of its own read data pins. That is the cause: the register file closed the only low road between the west tile slots and the window function.

The trials below were laid out from synthesis through the routed ECO, and judged at global route. Those that routed without overflow were timed and analysed for IR drop by the sign-off command (``--only ir,timing,electrical``). Trials A to D use the freeze netlist, and E to H the netlist of run 05. Setup is at SS and hold at FF, as sign-off reports them, except where the flow's figure is marked.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow at global route
     - Setup, hold (ps)
     - IR drop VDD, VSS
   * - run 04
     - register files on the south edge
     - 1 edge, M6 over the read FIFO
     - +50.5, +9.4
     - 2.44%, 2.64%
   * - A
     - register files level with the tile RAMs, AXI pins still kept clear of them
     - 1 edge, M5 at the corner of the read FIFO's pin edge, (87.78, 6.84) um
     - +42.7 (flow, global route)
     - not run
   * - B
     - A, with the core M5 straps moved by half their pitch
     - 1 edge, M6 at the write FIFO's pin edge, (116.28, 9.69) um
     - +26.8 (flow, global route)
     - not run
   * - C
     - A, with the AXI pins free to lie under the register files
     - none
     - +46.9, +8.2
     - 2.88%, 3.03% (fail)
   * - D
     - C, with five M7 straps of each rail in each gap, and the memory clock buffers moved beside a ground strap
     - 1 edge, M6 over the read FIFO, (86.07, 10.83) um
     - +46.8, +9.9
     - 2.56%, 2.51%
   * - E
     - C, with the memory clock buffers moved beside a ground strap
     - none
     - +36.1, +7.3
     - 2.96%, 2.93%
   * - F
     - E, with the register files raised by 3.51 um instead of 5.47 um
     - none
     - +45.3, +9.6
     - 2.97%, 2.94%
   * - G
     - E, with five M7 straps of each rail in each gap
     - 3 edges, M6 over the read FIFO
     - not timed
     - not run
   * - H
     - F, with five M7 straps of each rail in each gap
     - 1 edge, M6 over the write FIFO
     - not timed
     - not run

Raising the register files to the level of the tile RAMs opens the band of rows under them as a channel along the south edge, and the tile data then runs under the register files on M2 and M4 (A). The overflow moved to the corner of the read FIFO's pin edge. There, the AXI read data pins, which the pin placement still kept out from under the register file, came in just east of that corner, and their wires met the read FIFO's own read data as it turned down into the channel. With the exclusion dropped, the pins spread under the register file and the overflow was gone (C). Moving the core M5 straps out of the pin edges instead only shifted the overflow to the write FIFO (B).

The channel costs static drop. Trial C failed the IR analysis on VSS, at 21.2 mV::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.0254 % (at most 3), 21.2 mV at macro_clock_buffer2364 (89.694, 33.48)

Both clock buffers of the read FIFO stood at the west end of the row beside its clock pins. That row starts at the edge of the macro's halo, and its rails reach the first M5 ground strap 4.4 um further east. Each memory clock buffer is now placed beside the nearest ground strap outside its macro and halo (E). The register files themselves then set the drop, at 20.0 to 20.7 mV on both rails against 15.8 to 16.4 mV in run 04. On the south edge, the lowest M6 strap (y = 2.8 um) crossed each register file 0.66 um above its bottom edge and 2.7 um from the M7 feed points. Raised, a register file first meets M6 at y = 8.2 um, and its 9.4 mA per rail flows that far down the four M7 straps of its gap. Raising it less (F) does not help, because the same M6 strap is still its first.

Five M7 straps per rail in each gap cut the worst drop to 17.9 mV (D). They also take a third of the M7 signal tracks, and the few nets that crossed the register files on M7 moved down to M6, so overflow came back over a register file in each of the three trials that had them (D, G and H). Signals use 1.4% of the M7 routing resources with four straps and 0.15% with five, and that small share is what keeps M6 over the register files below capacity.

Trial E is kept. It routes with no overflow and meets setup, hold and IR, but the IR margin is thin (0.04 points on VDD and 0.07 on VSS). The closing run 07 rebuilds it from the committed scripts. The grid cannot gain M7 straps without giving the overflow back, so the specification's Known limitations list the margin.

Timing excerpt of trial E
-------------------------

From the sign-off reports of trial E (``python3 scripts/timing_summary.py`` on its ``--only ir,timing,electrical`` run, with the global-route log of its layout). Run 07 rebuilt the same layout and gives the same lines::

    func SS worst setup (ps, endpoint <- startpoint)
      by path group: asynchronous 618.4, core_clk 36.1, fabric_clk 379.9, path delay 50.8
         36.1  g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.u_multiplier.imag_imag_low[17]$_DFF_P_/D <- g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.twiddle_index[1]$_DFF_P_/QN
         36.1  g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.u_multiplier.imag_imag_low[18]$_DFF_P_/D <- g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.twiddle_index[1]$_DFF_P_/QN
         38.1  g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.u_multiplier.real_imag_low[17]$_DFF_P_/D <- g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.twiddle_index[1]$_DFF_P_/QN
      core_clk: 10592 sinks, latency 211.7 to 238.4 ps, spread 26.7 ps
      fabric_clk: 924 sinks, latency 146.5 to 162.2 ps, spread 15.6 ps
    func FF worst hold (ps, endpoint <- startpoint)
      by path group: asynchronous 22.5, core_clk 7.3, fabric_clk 10.1
          7.3  g_slot[1].u_tile_ram.u_macro/wd_in[51] <- u_tile_fetch.write_data[51]$_DFFE_PP_/QN
          8.0  g_slot[1].u_tile_ram.u_macro/wd_in[42] <- u_tile_fetch.write_data[42]$_DFFE_PP_/QN
          8.6  g_slot[0].u_tile_ram.u_macro/wd_in[29] <- u_tile_fetch.write_data[29]$_DFFE_PP_/QN
      core_clk: 10592 sinks, latency 129.0 to 147.1 ps, spread 18.1 ps
      fabric_clk: 924 sinks, latency 82.1 to 95.2 ps, spread 13.1 ps
    shift SS worst setup (ps, endpoint <- startpoint)
      by path group: asynchronous 9603.2, core_clk 7609.8, fabric_clk 7629.9, path delay 784.6
        784.6  u_write_request.destination_payload[33]$_DFFE_PP_/D <- u_write_request.held_payload[33]$_DFFE_PP_/QN
        787.7  u_read_fifo.u_read_pointer_sync.stage[0][6]$_DFF_PN0_/D <- u_read_fifo.read_gray[6]$_DFFE_PP_/QN
        787.9  u_write_request.destination_payload[32]$_DFFE_PP_/D <- u_write_request.held_payload[32]$_DFFE_PP_/QN
    shift FF worst hold (ps, endpoint <- startpoint)
      by path group: asynchronous 33.6, core_clk 7.3, fabric_clk 10.1
          7.3  g_slot[1].u_tile_ram.u_macro/wd_in[51] <- u_tile_fetch.write_data[51]$_DFFE_PP_/QN
          8.0  g_slot[1].u_tile_ram.u_macro/wd_in[42] <- u_tile_fetch.write_data[42]$_DFFE_PP_/QN
          8.6  g_slot[0].u_tile_ram.u_macro/wd_in[29] <- u_tile_fetch.write_data[29]$_DFFE_PP_/QN
    global route overflow: 0 gcell edges (0 horizontal, 0 vertical)

Not checked in these trials: DRC, LVS, the bench and the other sign-off checks, which run 07 runs whole. Trials B and C were laid out with four threads and the others with eight, so their layouts do not repeat at the flow's thread count.
