Tuxford-SRU integration notes
=============================

Tuxford-SRU is delivered to the SoC top as a hard block. It is a rectangle of 203.418 x 145.260 um, its width 1.4 times its height, built flat on ASAP7's seven-layer stack, with nine SRAM macros inside. It comes in two speed grades of the same outline and pins: release 2.1.2 closed at 1,188 MHz and release 1.2 closed at 1,039.5 MHz. Release 2.1.2 has release 2.0's function, timing targets, pins and feed points at 26% lower power. These notes describe release 2.1.2, and the section The two grades says what differs. Release 3.0.2, the two-pipeline derivative ``tuxford_sru_2160p30``, has an outline and pin positions of its own, and section Release 3.0.2 describes it. It uses metal up to M7, leaves M8, M9 and the SoC's reserved M7 bands free for your routes, and takes VDD and VSS at the ends of its top straps.

Releases 2.1.2 and 3.0.2 replace releases 2.1.1 and 3.0.1 with the same pins, outline and feed points. They carry a mend of the reset crossings in the RTL and a new layout, so take every view again (netlist, parasitics, timing models and GDS). The interface document, section Resets, and the specification, section Clocks, resets and modes, give the reset rules.

Figures come from run 32, which laid out release 2.1.2 and signed it off in the working build, unless a table names another run. The release notes give the release commit, from which a clean clone rebuilds the same final DEF (section Rebuilding a release). The tables that describe the layout are generated from the final DEF by ``scripts/integration_tables.py``, which also checks the layout against the grid's feed points, the band settings and the scan plan, and writes nothing if any of them disagrees. Run it again whenever the layout changes.

Hand-off views
--------------

``make views`` writes every view under ``build/views/`` from the final layout, and ``make check-views`` compares them with that layout.

.. list-table::
   :header-rows: 1
   :widths: 14 28 14 44

   * - View
     - File
     - Make target
     - Contents
   * - Layout
     - ``tuxford_sru.gds``
     - ``make views``
     - The final merged GDS, with metal up to M7, the same that sign-off reads. The nine SRAM macros are black boxes with no layout inside, so your DRC and LVS must take them from their LEF, as the block's sign-off does.
   * - Abstract
     - ``tuxford_sru.lef``
     - ``make views``
     - Outline, signal and supply pins, and obstructions per layer. The reserved M7 bands are left open, and nothing is drawn on M8 or M9. Between two bands the M7 obstruction ends at the block's outermost M7 shape on each side, 0.096 um or more short of the band edge, so a wire can use every M7 track of a band.
   * - Timing model
     - ``tuxford_sru_SS.lib``, ``tuxford_sru_TT.lib``, ``tuxford_sru_FF.lib``
     - ``make views``
     - One Liberty cell for each corner in the functional mode (see Timing model below).
   * - Shift timing model
     - ``tuxford_sru_shift_SS.lib``, ``tuxford_sru_shift_TT.lib``, ``tuxford_sru_shift_FF.lib``
     - ``make views``
     - One Liberty cell for each corner in the scan shift mode (see Timing model below).
   * - Netlist
     - ``tuxford_sru.v``
     - ``make views``
     - Final netlist without the physical-only cells, for simulation and timing.
   * - Physical netlist
     - ``tuxford_sru_physical.v``
     - ``make views``
     - Final netlist with the physical-only cells (taps, fill and decaps), for LVS.
   * - Parasitics
     - ``tuxford_sru_SS.spef``, ``tuxford_sru_TT.spef``, ``tuxford_sru_FF.spef``
     - ``make views``
     - Extracted parasitics at each sign-off corner. ASAP7 has one set of extraction rules, so the three files carry the same wire parasitics (46.70 pF of wire capacitance at each corner in run 32).
   * - Constraints
     - ``tuxford_sru_func.sdc``, ``tuxford_sru_shift.sdc``
     - ``make views``
     - The block's own constraints for the functional and the scan shift mode. Each stands alone and sources no other file.

In run 32 (release 2.1.2) the GDS is 79.9 MB, the abstract 70 KB, each timing model about 0.9 MB, the netlists 16.6 MB and 23.3 MB (with the physical-only cells), each SPEF 58.1 MB and each constraint file 162 KB.

``make check-views`` holds the views to the layout. The abstract must equal the final DEF in size, pin names, directions, layers, edges and shapes, and carry nothing on M8, M9 or in a reserved band. Every M7 shape of the final DEF (special wires, signal wires, the M7 parts of vias and pins) must lie under the M7 obstruction, and no M7 obstruction may come closer to a band edge than the M7 spacing of the technology LEF. That spacing is 0.072 um for the obstruction strips, because the technology counts an obstruction at its own width and its spacing table asks 0.072 um beside a shape wider than 0.033 um. A minimum-width wire on the outermost M7 track of each band must keep that spacing too.

Each timing model, functional and shift, must have setup and hold on every clocked input, clock-to-output on every output and a capacitance on every input, except on the pins that its own mode's constraints hold by case analysis, which must have no arcs. The constraint files must source nothing, the functional constraints must give ``core_clk`` the level's period, and each model's minimum period of a clock must lie within that clock's period in its mode. At SS and FF, in each mode, the setup, hold and clock-to-output of the ports are timed twice in the open timer, through the model and flat on the final netlist with its SPEF, under the same slews, loads and derates. Each mode times 121 ports, every descriptor data bit, every scan chain, the descriptor handshakes and a sample of both AXI ports, with every data input driven by the budgets' ``BUFx4_ASAP7_75t_L``. The model may read at most 2 ps optimistic, which covers rounding and the delay calculation, and at most 20 ps pessimistic, because the model keeps the worst path behind each port at every table point. Section Timing model gives the figures. ``make check-views-test`` shows that each check fails on a damaged copy, among them an M7 strip shortened by an M7 width at one end, an M7 strip widened back to the band edge, and a shift model with the setup of ``scan_in[0]`` 30 ps short at SS.

Pins and floorplan
------------------

The descriptor port and ``core_clk`` are on the west edge, both AXI ports and ``fabric_clk`` on the south edge, and the resets, test and scan pins on the east edge. The AXI pins keep to the middle half of the south edge. Signal pins are on M4 on the west and east edges and on M5 on the south edge. The north edge has supply pins only.

The pins of a bus are not in bit order along the edge, because the pin placer of release 1.0 ordered them for wire length. Both grades keep those pins, each at the same layer, shape and position, so either grade drops into the same place. Take each pin's position from the LEF. The table gives the range that each port takes.

.. include:: generated/pins.rst

Power
-----

VDD and VSS are fed at the block's boundary only, at the ends of the M7 straps on the north and south edges and at the ends of the M6 straps on the east and west edges. The supply pins of the LEF are these strap ends. Join your grid to every one of them. Each pin has the width of its strap, so a top strap of the same width on the same centre meets it. The M7 straps stand four VDD and four VSS in each 9.6 um gap between the reserved bands, VDD and VSS alternating 1.152 um apart, and the M6 straps run the full width of the block.

.. include:: generated/straps.rst

The block's static IR drop is analysed with these feed points as its only sources, taken as ideal. The grid was sized so that the M7 straps alone hold each rail within the limit of 3%, and the M6 feed from the sides is margin. The drop of your own grid up to the feed points comes on top of the figures below.

.. list-table:: Static IR drop at the workload (run 32)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
   * - VDD
     - 12.8 mV (1.83% of 0.70 V)
     - 3%
   * - VSS
     - 12.7 mV (1.81% of 0.70 V)
     - 3%

The block draws 71.0 mW at the workload at the typical corner, 43.0 mW of it in the macros (run 32), against 96.1 mW and 67.4 mW for release 2.0 (run 15). The nine macros' clocks are gated by their access enables, so the block's power follows its work: the figure is the workload's, with a window every 2,112 cycles, and an idle block draws less. Each macro's figure includes the allowance that the specification adds to its Liberty power (33.0 mW for the nine). The worst drop of each rail lies at a clock buffer of ``core_clk`` beside transpose RAM 2, near x = 113 um and y = 115 um, with 8.2 mV of margin on VDD. Release 2.0's lay at the write FIFO's register file near x = 120 um on the south edge, with 2.5 mV of margin.

.. list-table:: Power at the workload at the typical corner (run 32 for release 2.1.2, run 15 for release 2.0)
   :header-rows: 1

   * - Part
     - Release 2.1.2
     - Release 2.0
   * - Internal power of the cells
     - 27.0 mW
     - 52.1 mW
   * - Switching power
     - 9.7 mW
     - 9.8 mW
   * - Leakage
     - 1.3 mW
     - 1.3 mW
   * - Macros' allowances
     - 33.0 mW
     - 33.0 mW
   * - Total
     - 71.0 mW
     - 96.1 mW
   * - of which the macros (Liberty and allowance)
     - 43.0 mW
     - 67.4 mW
   * - of which the clock tree
     - 5.4 mW
     - 5.5 mW

Reserved M7 bands
-----------------

The SoC reserves M7 bands 4.8 um wide on a 14.4 um pitch, counted from the block's west edge. A routing blockage covers each band, and the block draws nothing in them, neither signal wires nor supply straps. The LEF leaves them open, so your M7 routes can cross the block there. The last band is cut to 1.818 um by the east edge. Between the bands the block uses M7 for its straps and for some signal routing, so take that M7 as blocked. M8 and M9 are free over the whole block.

.. include:: generated/bands.rst

Clocks and resets
-----------------

Connect ``core_clk`` to the 1,188 MHz processing clock (1,039.5 MHz for release 1.2) and ``fabric_clk`` to the 800 MHz clock of the AXI fabric. The two are treated as asynchronous, and every path between them inside the block passes through a synchronizer or a Gray-coded FIFO, so no timing relation between them is needed at the top. Inside the block these paths are bounded in both directions by the core period, and in run 32 they met that bound at SS with at least 632.7 ps to spare.

Each reset may be asserted at any time and in any order, asynchronously. Hold each one low for at least 16 cycles of ``core_clk`` and 16 cycles of ``fabric_clk``, with both clocks running. The 16 cycles cover the reset synchronizer of each domain (two edges), the two-stage crossing of each reset into the other domain and back (at most four cycles of each clock), and the one-cycle synchronous reset of every pipeline. At full speed the fabric clock sets the bound.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Domain
     - Held low for at least
     - At 1,188 and 800 MHz
   * - ``core_rst_n``
     - core (``core_clk``)
     - 16 cycles of each clock, both running
     - 20 ns (16 x 1.25 ns)
   * - ``fabric_rst_n``
     - fabric (``fabric_clk``)
     - 16 cycles of each clock, both running
     - 20 ns (16 x 1.25 ns)

To reset the whole block, for example at power-up:

1. Start both clocks, and hold ``test_mode`` and ``scan_en`` at 0.
2. Pull ``core_rst_n`` and ``fabric_rst_n`` low, together or in either order. Each handshake output (``desc_ready``, ``axi_rd_arvalid``, ``axi_rd_rready``, ``axi_wr_awvalid``, ``axi_wr_wvalid``, ``axi_wr_bready``) falls as soon as its own domain's reset is asserted. Reset the AXI slaves that serve the block with ``fabric_rst_n`` too, because no read beat or write response of a burst issued before a fabric reset may come after it (interface document, section Resets).
3. Keep both low for at least the minimum length above, with both clocks running.
4. Release them in either order. Each is released through a two-stage synchronizer in its own clock.
5. Wait for ``desc_ready`` before you count on the block. It rises only when both domains are out of reset and any drain of AXI bursts has ended, and the interface document, section Resets, bounds the wait. Send a configuration packet first if the reset values of the configuration do not suit you (interface document, section Descriptor port).

What a reset of one domain alone does is set out in the interface document, section Resets, and summarized here.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Core domain
     - Fabric domain
   * - ``core_rst_n`` alone
     - Every window in flight is discarded, the configuration returns to its reset values, ``desc_error`` is cleared and the packet framing restarts.
     - Issues no new AR or AW, and completes every burst already issued (read beats are dropped, remaining W beats carry ``wstrb`` = 0).
   * - ``fabric_rst_n`` alone
     - Every window in flight is discarded and ``desc_error`` is set. The configuration and packet framing are kept.
     - Every AXI handshake output is 0, and bursts in progress are abandoned.
   * - both
     - As for ``core_rst_n``.
     - As for ``fabric_rst_n``.

While the core domain alone is in reset, keep answering both AXI masters, because ``desc_ready`` stays low until the fabric side has completed its issued bursts. After a fabric reset alone, resend every descriptor that has not given ``desc_done``, including one whose first beat was accepted before the reset.

Hold ``test_mode`` and ``scan_en`` at 0 in functional use.

AXI ports
---------

Both masters are AXI4 without IDs, with 64-bit data and INCR bursts of two or four beats. The read master keeps up to 32 bursts outstanding, so 32 bursts of 32 bytes cover one window's 2 KB in two round trips of the read latency inside the 1,778 ns window period (2,112 cycles of 0.8417 ns). Read latency is counted from a burst's AR handshake to the rising edge from which the slave presents its first R beat (interface document, section AXI read master). The bench's latency runs of ``make bench-latency`` at ``LEVEL=2_1`` (run 28) kept the rate, 2,112 core cycles a window, at 850 ns of read latency (680 fabric cycles). At 935 ns (748 fabric cycles) a window took 2,239 cycles (1,885 ns), about two read latencies, so with more latency the rate falls in proportion. The write master stores 1 KB per window and keeps up to 32 bursts awaiting their response.

Timing at the boundary
----------------------

Port budgets are 430 ps for the descriptor port and 500 ps for the AXI ports, counted from the mean clock arrival at the block's registers. Every input is characterized with a ``BUFx4_ASAP7_75t_L`` driver and every output with a 10 fF load.

Because the budgets count from the mean arrival, the clock insertion delay inside the block lies within them. The tables give the mean, early and late arrival of each clock at the block's registers, the memory macros left out as the budgets' reference register leaves them out. They are timed with the clock pin driven as the constraints drive it, through a ``BUFx4_ASAP7_75t_L``, whose own delay is part of each figure. ``make clock-arrival-tables`` writes them from the views, and ``make clock-arrival-current`` fails if the committed tables are not those of the views.

.. include:: generated/clock_arrival.rst

Time the ports of the block instance at your top as follows. ``make trial-timing`` times them this way, through the timing models in a wrapper, and compares every port's setup and hold slack with the block's own flat timing (final netlist, SPEF and block constraints).

- Give the port delays a clock of their own. Make an ideal copy of ``core_clk`` and of ``fabric_clk`` for the inputs and another for the outputs, each with the period of its clock, and let only the port delays name them. Do not put the arrival on the clock that reaches the block's pins, because a source latency there is added to the port delays as well and cancels.
- Put the arrival on the copies as source latency at each corner. The inputs' copy takes the early arrival as ``-early`` and the late arrival as ``-late``. The outputs' copy takes them the other way round, because the budgets time every ``-max`` delay from the reference register's late arrival and every ``-min`` delay from its early one, and an output's setup takes the capture clock's early latency.
- Apply your clock uncertainty to the copies as to their clocks, and keep the path exceptions between the clocks for the copies.
- Drive every data input with a ``BUFx4_ASAP7_75t_L`` at 0 ps input transition (``set_driving_cell``) and load every output with 10 fF, as the budgets assume. Drive ``core_clk`` and ``fabric_clk`` from your tree.

The trial allows the top at most 2 ps more slack than the flat block at a port and at most 20 ps less. It compares 311 ports in the functional mode and 309 in shift at SS and FF, and setup, the outputs and most inputs agree. The hold of a few inputs with long port wires reads more than 2 ps optimistic through the models, for the reason that section Timing model gives, so ``make trial-timing`` fails at both levels. Until the models carry these ports' flat timing, time the hold of the ports in the second table flat, or add the margin that it names to your own.

.. list-table:: Top against flat port slack, worst difference per case (``make trial-timing``, run 32, on the views of releases 2.1.2 and 3.0.2)
   :header-rows: 1

   * - Release
     - Mode
     - Corner
     - Worst optimistic
     - Worst pessimistic
     - Ports outside
   * - 2.1.2
     - functional
     - SS
     - 1.49 ps, ``scan_in[12]`` hold
     - 14.11 ps, ``desc_data[61]`` setup
     - 0
   * - 2.1.2
     - functional
     - FF
     - 2.56 ps, ``scan_in[13]`` hold
     - 7.52 ps, ``desc_data[60]`` setup
     - 4
   * - 2.1.2
     - shift
     - SS
     - 1.49 ps, ``scan_in[12]`` hold
     - 14.11 ps, ``desc_data[61]`` setup
     - 0
   * - 2.1.2
     - shift
     - FF
     - 2.56 ps, ``scan_in[13]`` hold
     - 7.52 ps, ``desc_data[60]`` setup
     - 4
   * - 3.0.2
     - functional
     - SS
     - 5.52 ps, ``axi_rd_rresp[0]`` hold
     - 10.57 ps, ``axi_wr_awready`` hold
     - 6
   * - 3.0.2
     - functional
     - FF
     - 4.43 ps, ``axi_rd_rresp[0]`` hold
     - 6.23 ps, ``axi_wr_awready`` setup
     - 7
   * - 3.0.2
     - shift
     - SS
     - 5.52 ps, ``axi_rd_rresp[0]`` hold
     - 14.40 ps, ``axi_rd_rvalid`` setup
     - 6
   * - 3.0.2
     - shift
     - FF
     - 4.43 ps, ``axi_rd_rresp[0]`` hold
     - 7.75 ps, ``axi_rd_rvalid`` setup
     - 7

.. list-table:: Inputs whose hold reads more than 2 ps optimistic through the models (``make trial-timing``, run 32)
   :header-rows: 1

   * - Release
     - Ports
     - Worst optimistic
   * - 2.1.2
     - ``scan_in[2]``, ``[9]``, ``[12]``, ``[13]``
     - 2.56 ps (``scan_in[13]``, FF)
   * - 3.0.2
     - ``axi_rd_arready``, ``axi_rd_rresp[0]``, ``axi_rd_rresp[1]``
     - 5.52 ps (``axi_rd_rresp[0]``, SS)
   * - 3.0.2
     - ``scan_in[0]``, ``[2]``, ``[7]``, ``[8]``
     - 4.25 ps (``scan_in[0]``, SS)

The registers on port paths lie within 13.2 ps of the mean on ``core_clk`` and 9.7 ps on ``fabric_clk`` (run 32, SS). The read FIFO's register file takes ``axi_rd_rdata`` straight from the port, and its gated write clock arrives 4.4 ps after the fabric registers' mean at the tree stage (run 18).

``core_rst_n`` reaches ``desc_ready``, and ``fabric_rst_n`` the five AXI handshake outputs, through gates and without a register, so that a reset closes the handshakes at once. ``test_mode`` reaches the same six outputs. The constraints bound each of these paths by the period of the domain that it enters, latency aside: 1.25 ns from ``fabric_rst_n`` to the AXI handshakes and 0.8417 ns from ``core_rst_n`` to ``desc_ready``. With the input delay of a fifth of the period and the output budget, that leaves 500 ps and 243 ps inside the block. In run 32 they passed at SS with 318.6 ps and 17.8 ps to spare. Every other output starts at a flop or a tie cell. ``axi_rd_rdata`` ends at the data pins of the read FIFO's register file, and ``axi_rd_rvalid`` also reaches its write enable. The other inputs end at flops, synchronizer stages and clock gates.

.. include:: generated/port_paths.rst

Timing model
------------

The Liberty views model the block as one cell for each mode and corner, in the functional and in the scan shift mode. Each is written in a timer session of its own, because with several corners loaded every view takes the slow corner's clock-to-output.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty, functional and shift
     - Standard cells
     - SRAM macros
     - Parasitics
   * - SS
     - ``tuxford_sru_SS.lib``, ``tuxford_sru_shift_SS.lib``
     - slow, 0.63 V, 100 C
     - typical view, 0.70 V, 25 C
     - ``tuxford_sru_SS.spef``
   * - TT
     - ``tuxford_sru_TT.lib``, ``tuxford_sru_shift_TT.lib``
     - typical, 0.70 V, 25 C
     - typical view, 0.70 V, 25 C
     - ``tuxford_sru_TT.spef``
   * - FF
     - ``tuxford_sru_FF.lib``, ``tuxford_sru_shift_FF.lib``
     - fast, 0.77 V, 0 C
     - typical view, 0.70 V, 25 C
     - ``tuxford_sru_FF.spef``

The functional model is written from the functional constraints. It contains the setup and hold of every data input against the rising edge of its clock, the clock-to-output of every output that a flop drives, the capacitance of every input and clock pin, and the insertion delay of each clock tree as clock-tree arcs on ``core_clk`` and ``fabric_clk``. The resets have setup arcs against both clocks and combinational arcs to the handshake outputs of their domain. ``test_mode`` and ``scan_en``, which the functional constraints hold at 0, have no arcs, and neither have the outputs that tie cells hold constant or the unread ``axi_rd_rlast``. The setup, hold, minimum period and minimum pulse width arcs already contain the on-chip-variation derates of the block's sign-off (5% early and late, 10% on the SRAM macros), because they are taken from the derated paths inside the block. The clock-to-output arcs, the reset arcs to the handshake outputs and the clock-tree arcs contain no derate, so you must apply your own early and late derates to the block instance as to every other cell of the top. A ``set_timing_derate`` without ``-cell_check`` does this and leaves the check arcs alone. Do not apply a cell-check derate to the instance, because its setup and hold arcs would then be derated a second time.

The shift models are written in the same way from the shift constraints, with both clocks at 10 ns. Their Liberty libraries are ``tuxford_sru_shift_SS``, ``tuxford_sru_shift_TT`` and ``tuxford_sru_shift_FF``, so that your timer can read them beside the functional libraries, and the cell is ``tuxford_sru`` in both. The shift constraints hold ``test_mode``, ``scan_en``, ``core_rst_n`` and ``fabric_rst_n`` at 1, so these four pins have no arcs in shift, and the handshake outputs have no combinational arcs from the resets. Each ``scan_in`` has setup and hold against the clock of its chain and each ``scan_out`` a clock-to-output from it, on ``core_clk`` for chains 0 to 13 and on ``fabric_clk`` for chains 14 and 15. The clock-tree arcs take the clock through the clock gates, which ``scan_en`` opens. The data ports keep setup, hold and clock-to-output arcs as in the functional model, because the kit's scan flops check their data pin whatever ``scan_en`` is. The derates and the omissions below are those of the functional models. Time the shift mode of your top with the shift models and its functional modes with the functional models.

``make check-views`` of each level times 121 ports through the models and flat on the final layouts of run 32, for releases 2.1.2 and 3.0.2: every descriptor data bit, every scan chain, the descriptor handshakes and a sample of both AXI ports. Each data input is driven on both sides by the ``BUFx4_ASAP7_75t_L`` that the constraints name, at 0 ps input transition, as the port budgets assume, and the clock pins take 25 ps. With the views of releases 2.1.2 and 3.0.2 (run 32) the check fails at both levels, because the hold of a few inputs with long port wires reads more than 2 ps optimistic, as the table shows. The largest pessimistic differences are the setup of ``desc_data[61]`` in release 2.1.2 and the setup of ``axi_rd_rvalid`` in the shift mode of release 3.0.2.

.. list-table:: Model against flat port timing, worst optimistic and worst pessimistic difference, and the values outside (``make check-views``, run 32)
   :header-rows: 1

   * - Release
     - Mode
     - SS
     - FF
   * - 2.1.2
     - functional
     - 2.78 ps optimistic (``scan_in[12]`` hold), 12.98 ps pessimistic, 9 values at 5 ports outside
     - 2.96 ps optimistic (``scan_in[13]`` hold), 8.94 ps pessimistic, 10 values at 6 ports outside
   * - 2.1.2
     - shift
     - 2.78 ps optimistic (``scan_in[12]`` hold), 12.98 ps pessimistic, 9 values at 5 ports outside
     - 2.96 ps optimistic (``scan_in[13]`` hold), 8.94 ps pessimistic, 10 values at 6 ports outside
   * - 3.0.2
     - functional
     - 5.04 ps optimistic (``scan_in[0]`` hold), 10.24 ps pessimistic, 10 values at 5 ports outside
     - 4.37 ps optimistic (``axi_rd_arready`` hold), 7.01 ps pessimistic, 11 values at 6 ports outside
   * - 3.0.2
     - shift
     - 5.04 ps optimistic (``scan_in[0]`` hold), 15.47 ps pessimistic, 10 values at 5 ports outside
     - 4.37 ps optimistic (``axi_rd_arready`` hold), 8.54 ps pessimistic, 11 values at 6 ports outside

The models leave out the following:

- Every path inside the block, from register to register and through the SRAMs. The sign-off of run 32 timed these flat with +14.3 ps of setup slack at SS and +9.6 ps of hold slack at FF.
- Crosstalk. The block's sign-off has no crosstalk analysis, so neither its slack nor the model's arcs include crosstalk delay.
- Clock uncertainty. The block's sign-off takes 30 ps (``core_clk``) or 35 ps (``fabric_clk``) for setup and 10 ps for hold. No port arc contains it, so your own uncertainty applies to every path through the block's ports. Only the minimum period of each clock includes the block's setup uncertainty.
- Capture. Neither model covers ``test_mode`` at 1 with ``scan_en`` at 0, because capture is not a timed mode of the block's sign-off (section Test). Nor does either model cover a reset asserted while the chains shift.

The SRAM macros have a typical view only, which the block's sign-off uses at every corner with the doubled derate. ``axi_rd_rdata`` and ``axi_rd_rvalid`` end at the read FIFO's register file, so their setup and hold arcs at SS and FF can rest on the macro's typical timing and are estimates. No other port arc passes through a macro. Inside the block, every path to or from a macro is an estimate at SS and FF, and so are the power and the IR drop.

Time the top flat as well, with the block's netlist and its SPEF read for its instance (``read_spef -path``) at each corner, and read the flat results against the model as follows:

- Hold inside the block can read a few ps worse in flat timing than in its own sign-off, because your tree delivers the clock with its own slew and latency. Run 32 leaves +9.6 ps of hold slack at FF inside the block, and a flat hold path inside the block that falls below zero needs a fix in the block.
- In a flat timing of the shift mode in OpenSTA, hold the SE pins of the block's scan flops at 1 rather than ``scan_en``. With ``scan_en`` held at 1, OpenSTA drops the unconditioned clock arc of the kit's clock gates and keeps only their falling-edge arcs, so every register behind a gate loses its clock and about 10,900 endpoints of release 2.1 go untimed. The model-against-flat check of ``make check-views`` holds the SE pins for this reason.
- The model's input pins carry their port wires. Each input's capacitance is that of its whole port net, wire included, and its setup and hold arcs include that wire's delay and slew from an ideal source at the pin. Your timer adds the delay of the driving cell into that capacitance as one lumped load, while flat timing drives the wire's resistance and capacitance. On a long port wire the two sums differ. At release 2.1.1's ``scan_in[12]`` (16.5 fF and 2.06 kOhm of wire, falling, SS) the ``BUFx4_ASAP7_75t_L`` took 20.8 ps into the model pin and the model's arc added 12.5 ps of wire, against 29.8 ps and no wire delay flat. The input buffer then saw an 86.7 ps slew through the model against 72.3 ps flat and took 3.0 ps longer, so the hold read 6.0 ps optimistic in the trial of run 30. Release 3.0.1's ``scan_in[8]`` (14.7 fF) read 5.4 ps optimistic in the same way. The models take no driving cell into account. A model written with every driving cell of the constraints kept came out identical, byte for byte.

Test
----

Every register of the block is a scan flop except the synchronizer stages, which are cells with an asynchronous reset and no scan twin. The flops are stitched into 16 chains in the layout. ``test_mode`` and ``scan_en`` control the test modes.

.. list-table::
   :header-rows: 1

   * - Use
     - ``test_mode``
     - ``scan_en``
     - ``core_rst_n``, ``fabric_rst_n``
   * - Functional
     - 0
     - 0
     - as needed
   * - Scan shift
     - 1
     - 1
     - held at 1
   * - Capture
     - 1
     - 0
     - as the pattern needs

``test_mode`` bypasses both reset synchronizers, so the reset inputs act directly on the registers. ``scan_en`` switches every scan flop to its scan input and opens every clock gate through its test enable, so that gated registers shift too. Hold both resets at 1 while you shift. The shift constraints hold them there and leave their paths untimed, because a reset that acts directly could not reach the other domain and the handshake outputs within its bound after the 2 ns port delay of the shift mode.

Chains 0 to 13 shift on ``core_clk`` and chains 14 and 15 on ``fabric_clk``. No chain mixes the clocks, so none needs a lockup latch. The scan shift simulation of run 32 drove both clocks from one source and shifted every chain correctly. The scan cells have only an inverted output, so a chain inverts once for each flop. The table gives the length of each chain and whether it delivers its bits inverted.

.. include:: generated/scan_chains.rst

.. list-table:: Constraints of the scan shift mode
   :header-rows: 1

   * - Item
     - Setting
   * - Clocks
     - ``core_clk`` and ``fabric_clk`` at 100 MHz (10 ns)
   * - Case analysis
     - ``test_mode`` = ``scan_en`` = 1, ``core_rst_n`` = ``fabric_rst_n`` = 1
   * - Uncertainty
     - 30 ps (``core_clk``) or 35 ps (``fabric_clk``) for setup, 10 ps for hold
   * - Port delays
     - a fifth of the clock period (2 ns) on every input and output, counted from the mean clock arrival
   * - Drive and load
     - ``BUFx4_ASAP7_75t_L`` on every input, 10 fF on every output
   * - Derates
     - 5% early and late, 10% on the SRAM macros
   * - Paths between the clocks
     - bounded in both directions by the shorter functional period, that of ``core_clk`` (841.7 ps)

In run 32 the shift mode passed with +636.1 ps of setup slack at SS and +9.6 ps of hold slack at FF. Every macro clock gate opens with ``scan_en``, so the macros are clocked in shift.

Capture is not a timed mode of the block's sign-off, and the equivalence and gate-level checks hold ``test_mode`` and ``scan_en`` at 0. The capture cycle is therefore unchecked, the reset bypass is exercised only by the shift simulation, and no test patterns are delivered with the block.

Top-level trial
---------------

``make trial`` tries the views as you receive them. It builds a top from the abstract, the timing models and the constraints of one level alone, with the block as a fixed macro in R0 in the middle of a die 2.880 um wider on every side, a port on the same edge and layer for every signal pin, a crossing net on every top M7 track that lies wholly inside a reserved band, and a VDD and VSS ring on M6 and M7 in the margin that is joined to every supply pin along the strap tables of section Power. The ring and its stubs need 1.614 um of the margin (1.608 um in release 2.1.2), and the rest rounds it to a common step of the track grids and the router's gcells. The trial then routes the top and counts the results. It runs no DRC or LVS of its own, because the block's sign-off runs them on the merged layout.

.. list-table:: Top-level trial of the views (run 32)
   :header-rows: 1

   * - Figure
     - Release 3.0.2
     - Release 2.1.2
   * - Die of the top
     - 203.400 x 146.970 um
     - 209.178 x 151.020 um
   * - Crossing nets straight over the block on M7
     - 1,050 of 1,050, 75 in each of 14 bands
     - 1,078 of 1,078, 75 in each of 14 bands and 28 in the cut band
   * - Supply pins touched by top metal of their own net
     - 318 of 318
     - 332 of 332
   * - Global-route overflow, detailed-route violations
     - none, none
     - none, none
   * - Port slack through the models against the block's own, SS and FF, both modes
     - within 2 ps optimistic and 20 ps pessimistic, but for the hold of three AXI read inputs and three scan inputs at SS and of those and ``scan_in[8]`` at FF, up to 5.52 ps optimistic
     - within 2 ps optimistic and 20 ps pessimistic, but for the hold of ``scan_in[2]``, ``scan_in[9]``, ``scan_in[12]`` and ``scan_in[13]`` at FF, up to 2.56 ps optimistic

The abstracts of releases 2.1 and 3.0 carried 1,036 of 1,078 and 1,004 of 1,050 crossing nets straight, with M7 overflow and shorts at the band edges (run 29), because their M7 obstruction reached each band edge and the technology keeps 0.072 um between a wire and a wide obstruction. Since releases 2.1.1 and 3.0.1 the obstruction ends at the block's outermost M7 shape on each side of a gap, at least 0.096 um from the band edge, so every M7 track of a band is yours. Section Timing at the boundary gives the inputs whose hold needs margin or flat timing at your top.

The two grades
--------------

Release 2.1.2 (1,188 MHz) and release 1.2 (1,039.5 MHz) have the same function, outline and pins, so either can stand in the same place of the SoC. Take the views of the grade that you build, because everything that depends on the clock or the layout differs. In the 1,188 MHz grade, release 2.1.2 has release 2.0's function, period, pins and feed points and draws 26% less power, and its views come from a new layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1.2 (run 32)
     - Release 2.0 (runs 14 and 15)
     - Release 1.2 (runs 10 and 11)
   * - ``core_clk`` period
     - 0.8417 ns
     - 0.8417 ns
     - 0.962 ns
   * - Window rate at 2,112 cycles a window
     - 562,500 windows/s
     - 562,500 windows/s
     - 492,187 windows/s
   * - Read latency that keeps the rate
     - 850 ns, missed at 935 ns (run 28)
     - about 0.85 us
     - about 1 us
   * - Abstract
     - the same 348 signal pins and 2 supply pins (334 shapes) and the same outline (``make views-compare``); obstructions and the timing models differ
     - the same pins and outline
     - the same pins and outline
   * - Bounds of crossings and reset inputs
     - crossings between the clocks the shorter period, 0.8417 ns; each reset input the period of the domain that it enters, 0.8417 ns into ``core_clk`` and 1.25 ns into ``fabric_clk``
     - the same
     - 0.962 ns
   * - Port budgets
     - 430 ps descriptor, 500 ps AXI
     - 430 ps descriptor, 500 ps AXI
     - 430 ps descriptor, 500 ps AXI
   * - Mean clock arrival at SS, ``core_clk`` and ``fabric_clk``
     - 216.3 and 169.4 ps
     - 208.8 and 157.5 ps
     - 225.7 and 151.4 ps (the tree of release 1.0)
   * - Power at the workload
     - 71.0 mW, 43.0 mW of it in the macros
     - 96.1 mW, 67.4 mW of it in the macros
     - 88.0 mW, 63.8 mW of it in the macros
   * - Static drop, VDD and VSS
     - 1.83% and 1.81%
     - 2.64% and 2.60%
     - 2.96% and 2.93%

The timing models of release 2.1.2 are written at 0.8417 ns, and its netlists, parasitics and GDS come from a new layout. Its feed points are those of releases 2.0 and 1.2, so your grid joins every grade at the same places. The clock arrivals of release 2.1.2 lie 7.5 ps later on ``core_clk`` and 11.9 ps later on ``fabric_clk`` than release 2.0's, so a top balanced to release 2.0 needs its tree checked against release 2.1.2's timing models.

Release 3.0.2
-------------

Release 3.0.2 (``tuxford_sru_2160p30``) is the two-pipeline derivative of the block for SoCs that upscale 1080p30 to 2160p30. It has release 2.1.2's ports, packet formats, AXI behaviour and results, bit for bit, and takes one window every 4,224 cycles of a 1,039.5 MHz ``core_clk``. It is a hard block of its own, smaller than release 2.1.2, with the same pins in the same order along the same edges but at other positions, so it does not drop into release 2.1.2's place. The interface document, section Two-pipeline derivative, gives what differs at the ports.

Run 32 laid out release 3.0.2 and signed it off in the working build, and the release notes give the release commit, from which a clean clone rebuilds the same final DEF (section Rebuilding a release). The figures of this section come from run 32, and the views and the tables from its final DEF, unless a figure names another run.

Views of release 3.0.2
~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=2160p30 views`` writes the same views as release 2.1.2's, with the same file names, under ``build/2160p30/views/``. The abstract is written from the derivative's own layout with its own outline, and the timing models and constraints are written at 0.962 ns. Note that the file names, the LEF macro, the Liberty libraries (``tuxford_sru_SS`` and so on) and the Liberty cell have the names of release 2.1.2's, so a top must read the views of one product only. The shift models (``tuxford_sru_shift_SS.lib`` and so on) are written as well. From run 32's layout the GDS is 68.4 MB, the abstract 69 KB, each timing model 0.8 to 0.9 MB, the netlists 13.1 MB and 19.0 MB (with the physical-only cells), each SPEF 49.7 MB, and each constraint file 165 KB. The sign-off counts 41.80 pF of wire capacitance (run 32).

``make LEVEL=2160p30 check-views`` holds the views to the derivative's final DEF with the checks of release 2.1.2 (section Hand-off views): the abstract against the DEF in size, pins and shapes, nothing on M8, M9 or in a reserved band, the arcs and minimum periods of each model against the functional constraints, ``core_clk`` at 0.962 ns in those constraints, and the port timing through the models against flat timing at SS and FF in both modes. Section Timing model gives the figures, and the hold of ``axi_rd_arready``, ``axi_rd_rresp[1]``, ``scan_in[0]``, ``scan_in[2]``, ``scan_in[7]`` and ``scan_in[8]`` reads up to 5.04 ps optimistic there (run 32). ``make LEVEL=2160p30 check-views-test`` shows each check fail on a damaged copy. The comparison with release 1.2's abstract (``make views-compare``) belongs to the 1080p grades only, because the derivative's outline and pin positions differ from theirs by design, and it refuses ``LEVEL=2160p30``.

The tables of this section are generated by ``scripts/integration_tables.py`` into ``doc/generated/2160p30/``, apart from release 2.1.2's, and ``make LEVEL=2160p30 integration-tables-current`` fails if they are not those of the final DEF. Each table names the run of its layout.

Outline and pins of release 3.0.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 197.640 x 141.210 um, 5.5% smaller than release 2.1.2's, with the core 2.16 um inside it on every side. The block uses metal up to M7 and leaves M8 and M9 free, as release 2.1.2 does.

.. include:: generated/2160p30/outline.rst

The pins are those of release 1.2's abstract, each on the same edge and layer, with the same shape, and in the same order along its edge. Their positions are spread over the shorter edges, so they differ from release 2.1.2's. Take each pin's position from the derivative's LEF.

.. include:: generated/2160p30/pins.rst

Power of release 3.0.2
~~~~~~~~~~~~~~~~~~~~~~

VDD and VSS are fed as in release 2.1.2, at the ends of the M7 straps on the north and south edges and of the M6 straps on the east and west edges, and the supply pins of the LEF are these strap ends. The derivative has 26 M6 straps per rail, and 54 VDD and 53 VSS straps on M7, four per rail in each gap between the reserved bands. That gives 160 feed points on VDD and 158 on VSS, against 166 on each rail in release 2.1.2. Join your grid to every one of them.

.. include:: generated/2160p30/straps.rst

.. list-table:: Power and static IR drop at the workload (run 32)
   :header-rows: 1

   * - Figure
     - Release 3.0.2
   * - Internal power of the cells
     - 15.0 mW
   * - Switching power
     - 5.3 mW
   * - Leakage
     - 1.2 mW
   * - Macros' allowances
     - 33.0 mW
   * - Total at the typical corner
     - 54.6 mW
   * - of which the macros (Liberty and allowance)
     - 39.0 mW
   * - of which the clock tree
     - 3.2 mW
   * - Worst static drop, VDD and VSS
     - 13.0 mV (1.86% of 0.70 V) on VDD, 13.1 mV (1.87%) on VSS, limit 3%

The workload gives a window every 4,224 cycles, so the block draws this power at 246,094 windows/s. The macro figures rest on the SRAMs' typical Liberty and are estimates, and so is the drop. The worst drop of each rail lies at a clock buffer of ``core_clk`` between transpose RAM 0 and the spectrum RAM, near x = 75 um and y = 90 um. VDD keeps 8.0 mV of margin there.

Reserved M7 bands of release 3.0.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bands are those of the SoC, 4.8 um wide on a 14.4 um pitch from the block's west edge. The derivative's die holds 14 of them, each whole. The last ends at 192.0 um, and the 5.64 um of die east of it carry two VDD straps and one VSS strap.

.. include:: generated/2160p30/bands.rst

Rate, latency and resets of release 3.0.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Connect ``core_clk`` to a 1,039.5 MHz clock (0.962 ns) and ``fabric_clk`` to the 800 MHz fabric clock, as asynchronous clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0.2
     - Release 2.1.2
   * - Window period and rate
     - 4,224 cycles of 0.962 ns (4,063.5 ns), 246,094 windows/s
     - 2,112 cycles of 0.8417 ns (1,777.8 ns), 562,500 windows/s
   * - Read latency that keeps the rate
     - 1,900 ns, missed at 2,090 ns (run 28)
     - 850 ns, missed at 935 ns (run 28)
   * - Peak set stored after the window's start
     - 5,437 core cycles
     - 3,325 core cycles
   * - ``desc_done`` of a lone window after the last beat of its tile reads
     - at most 6,912 core cycles in the bench, 6,768 at most measured
     - at most 4,800 core cycles in the bench, 4,673 at most measured
   * - Minimum length of each reset
     - 16 cycles of each clock, both running (20 ns)
     - the same (20 ns)

The read master keeps 32 bursts outstanding, so a window's 2 KB take two round trips of the read latency inside the window period. The bench's latency runs of ``make bench-latency`` at ``LEVEL=2160p30`` (run 28) kept the rate, 4,224 core cycles a window, at 1,900 ns of read latency (1,520 fabric cycles). At 2,090 ns (1,672 fabric cycles) a window took 4,361 cycles (4,195 ns), about two read latencies, so the rate falls in proportion to the latency above the limit. The write master stores 1 KB a window, so the write bandwidth falls by the same ratio.

A window's ``desc_done`` comes about 2,112 core cycles later after its start than in release 2.1.2, because the current tile's transform follows the previous tile's on the same pipeline. The bench's limit on a lone window and the slowest lone window that it measured are given in the table (testbench document, section Checks).

The reset rules, the reset sequence and the effect of each reset are those of release 2.1.2 (section Clocks and resets). At 0.962 ns and 1.25 ns the fabric clock sets the bound, so each reset must be held low for at least 20 ns with both clocks running.

Timing at the boundary of release 3.0.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are those of release 2.1.2, 430 ps on the descriptor port and 500 ps on the AXI ports, from the mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_L`` driver on every input and 10 fF on every output. The paths between the clocks are bounded in both directions by the core period, 0.962 ns, and met that bound at SS with at least 625.7 ps to spare (run 32). Each reset input is bounded by the period of the domain that it enters, 0.962 ns into ``core_clk`` and 1.25 ns into ``fabric_clk``. That leaves 339.6 ps inside the block from ``core_rst_n`` to ``desc_ready`` and 500 ps from ``fabric_rst_n`` to the AXI handshakes, which run 32 met at SS with 86.9 ps and 323.5 ps to spare.

.. include:: generated/2160p30/clock_arrival.rst

At SS the mean arrival lies 0.8 ps later on ``core_clk`` and 19.2 ps earlier on ``fabric_clk`` than release 2.1.2's, so a top balanced to release 2.1.2 needs its tree checked against these timing models. Time the ports as section Timing at the boundary says, with these arrivals (``make LEVEL=2160p30 trial-timing``). The sign-off's port skew at SS is 18.7 ps on ``core_clk`` and 4.1 ps on ``fabric_clk`` (run 32). As in release 2.1.2, ``axi_rd_rdata`` and ``axi_rd_rvalid`` end at the read FIFO's register file, so their setup and hold arcs at SS and FF rest on that macro's typical view and are estimates. No other port arc passes through a macro.

.. include:: generated/2160p30/port_paths.rst

The timing models are those of section Timing model, written at 0.962 ns, with the same corners, arcs, derates and omissions. The sign-off of run 32 timed the paths inside the block flat with +45.8 ps of setup slack at SS and +9.7 ps of hold slack at FF. Each model's minimum period of ``core_clk`` is 924.0 ps at SS, 659.2 ps at TT and 522.1 ps at FF (run 32). It includes the paths through the SRAMs, whose timing at SS and FF is an estimate.

Test of release 3.0.2
~~~~~~~~~~~~~~~~~~~~~

The test modes, the shift constraints and the chain clocks are those of section Test. The derivative's 16 chains hold 10,377 scan flops. In run 32 the shift mode passed with +779.0 ps of setup slack at SS and +9.7 ps of hold slack at FF, and the scan shift simulation of run 32's layout shifted every chain correctly.

.. include:: generated/2160p30/scan_chains.rst

What differs from release 2.1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0.2 (run 32)
     - Release 2.1.2 (run 32)
   * - Outline
     - 197.640 x 141.210 um
     - 203.418 x 145.260 um
   * - Signal pins
     - the same 348 pins on the same edges, layers and shapes and in the same order, at other positions
     - release 1.2's positions
   * - Supply pins and feed points
     - 160 on VDD, 158 on VSS
     - 166 on each rail
   * - Reserved M7 bands inside the die
     - 14, each whole
     - 15, the last cut to 1.818 um
   * - ``core_clk`` and the bound of crossings and reset inputs into it
     - 0.962 ns
     - 0.8417 ns
   * - Port budgets
     - 430 ps descriptor, 500 ps AXI
     - the same
   * - Window period, rate
     - 4,224 cycles, 246,094 windows/s
     - 2,112 cycles, 562,500 windows/s
   * - Read latency that keeps the rate
     - 1,900 ns, missed at 2,090 ns (run 28)
     - 850 ns, missed at 935 ns (run 28)
   * - Peak set and ``desc_done`` after the window's start
     - peak set at 5,437 core cycles, ``desc_done`` about 2,112 cycles later than in release 2.1.2
     - peak set at 3,325 core cycles
   * - Reset lengths
     - 16 cycles of each clock, 20 ns
     - the same
   * - Power at the workload
     - 54.6 mW, 39.0 mW of it in the macros
     - 71.0 mW, 43.0 mW of it in the macros
   * - Static drop, VDD and VSS
     - 1.86% and 1.87%
     - 1.83% and 1.81%
   * - Mean clock arrival at SS, ``core_clk`` and ``fabric_clk``
     - 217.9 and 149.6 ps
     - 216.3 and 169.4 ps
   * - Views
     - the same files and names under ``build/2160p30/views/``, written at 0.962 ns from the derivative's layout, with no comparison against release 1.2's abstract
     - ``build/views/``, the same pins and outline as release 1.2's abstract (``make views-compare``)
