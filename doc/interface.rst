Tuxford-SRU interface
=====================

Tuxford-SRU takes window descriptors from the frame controller on its descriptor port, fetches the two luma tiles of each window over an AXI4 read master, and writes one 32x32 output tile of the 2x grid per window over an AXI4 write master. This page gives everything that is seen at the ports, so that you can verify the block from it. Arithmetic is in the specification, section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - own
     - 1,188 MHz processing clock (0.8417 ns), 1,039.5 MHz (0.962 ns) in release 3.0
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``fabric_clk``
     - in
     - 1
     - own
     - 800 MHz AXI clock (1.25 ns), asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in every test mode, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs (chains 0 to 13 on ``core_clk``, 14 and 15 on ``fabric_clk``)
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs
   * - ``desc_valid``
     - in
     - 1
     - core
     - descriptor beat valid
   * - ``desc_ready``
     - out
     - 1
     - core
     - descriptor beat accepted when both are 1 at a rising edge
   * - ``desc_data``
     - in
     - 64
     - core
     - descriptor beat
   * - ``desc_done``
     - out
     - 1
     - core
     - one-cycle strobe for each window whose output tile is written and acknowledged
   * - ``desc_error``
     - out
     - 1
     - core
     - sticky error flag
   * - ``axi_rd_ar*``
     - out/in
     -
     - fabric
     - ``araddr[31:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arvalid`` out; ``arready`` in
   * - ``axi_rd_r*``
     - in/out
     -
     - fabric
     - ``rdata[63:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid`` in; ``rready`` out
   * - ``axi_wr_aw*``
     - out/in
     -
     - fabric
     - ``awaddr[31:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awvalid`` out; ``awready`` in
   * - ``axi_wr_w*``
     - out/in
     -
     - fabric
     - ``wdata[63:0]``, ``wstrb[7:0]``, ``wlast``, ``wvalid`` out; ``wready`` in
   * - ``axi_wr_b*``
     - in/out
     -
     - fabric
     - ``bresp[1:0]``, ``bvalid`` in; ``bready`` out

Every input is sampled on the rising edge of its clock. ``test_mode`` and ``scan_en`` must be 0 in functional use. In the RTL the scan outputs are tied low, and the scan chains are stitched in the layout.

The table gives the fastest clocks. ``core_clk`` may run slower, down to a period of 2.0 ns (1.6 ``fabric_clk`` periods). Each AXI master's error crossing holds every toggle for at least two ``fabric_clk`` cycles (2.5 ns), and the core domain must sample it within that time. A period of 2.0 ns leaves 0.5 ns for the setup and hold of the first synchronizer stage, clock jitter and the spread of the crossing's delay. With a slower ``core_clk`` an error event can be lost, so that ``desc_error`` stays 0. ``fabric_clk`` must run at 800 MHz. The constraints, the bench and the figures of this page are for that clock alone, and no other ``fabric_clk`` is supported.

Descriptor port
---------------

The port is a valid/ready stream of 64-bit beats. The frame controller holds ``desc_data`` stable while ``desc_valid`` is 1 and the beat has not been accepted. ``desc_valid`` may fall again before its beat is accepted, and a first beat taken back in this way may be replaced by the first beat of another packet. Beats form packets, and bits 63:60 of a packet's first beat give its type. Reserved bits are ignored.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Beats
   * - 1
     - window descriptor
     - 2
   * - 2
     - configuration
     - 6
   * - 3
     - clear error
     - 1
   * - 0, 4 to 15
     - unknown: the beat is accepted, dropped, and sets ``desc_error``
     - 1

.. list-table:: Window descriptor
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:60
     - type, 1
   * - 0
     - 31:0
     - ``prev_addr``, byte address of pixel (0,0) of the previous frame's 32x32 window
   * - 1
     - 31:0
     - ``cur_addr``, the same in the current frame
   * - 1
     - 63:32
     - ``out_addr``, byte address of pixel (0,0) of the 32x32 output tile

Address bits 3:0 are ignored and taken as 0, so every tile row starts on a 16-byte boundary.

.. list-table:: Configuration packet
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Value after reset
   * - 0
     - 63:60
     - type, 2
     -
   * - 0
     - 15:0
     - ``in_pitch``, bytes from one input row to the next (bits 3:0 taken as 0)
     - 1920
   * - 0
     - 31:16
     - ``out_pitch``, bytes from one output row to the next (bits 3:0 taken as 0)
     - 3840
   * - 1
     - 11:0
     - ``peak_threshold``, signed; a correlation sample must exceed it to be a peak
     - 0
   * - 1
     - 31:16
     - ``sad_threshold``, unsigned; the chosen candidate is blended only if its SAD is at most this
     - 2048
   * - 1
     - 36:32
     - ``blend_static``, weight of the upsampled current tile when the zero vector is chosen (0 to 16; 17 to 31 act as 16)
     - 8
   * - 1
     - 44:40
     - ``blend_motion``, the same when a peak vector is chosen
     - 8
   * - 2 to 5
     - 8i+7:8i
     - window coefficient w[8(b-2)+i] of beat b, unsigned, i = 0 to 7
     - 255

The configuration takes effect for the next window descriptor. The first beat of a configuration packet waits at ``desc_ready`` = 0 until every earlier window has been written and acknowledged (``desc_done`` given), so that each window is processed with one configuration. ``desc_error`` is 0 from the rising edge that accepts a clear-error beat, unless an error event sets it at that same edge.

A window descriptor's first beat waits at ``desc_ready`` = 0 until one of the four tile slots is free. Apart from these two rules and reset, ``desc_ready`` is 1.

``desc_ready`` is driven from registers, so it never depends on ``desc_data`` in the same cycle (the 430 ps budgets on both sides leave no time for that). The block decides one cycle ahead whether the next beat may be a first beat that has to wait, and it sees a slot or window that becomes free one cycle later. A transfer is accepted exactly when ``desc_valid`` and ``desc_ready`` are both 1. Out of reset, a first beat that is held on the port is accepted within these bounds:

.. list-table:: Waits at ``desc_ready``
   :header-rows: 1

   * - First beat
     - Accepted at the latest at the end of
   * - configuration
     - the cycle after the one in which it is first presented, or the second cycle after the cycle in which ``desc_done`` of the last window before it is 1, whichever is later
   * - window descriptor
     - the cycle after the one in which it is first presented, or the cycle before the one in which ``desc_done`` of the window four before it is 1, whichever is later
   * - clear error, unknown type
     - the cycle after the one in which it is first presented

A slot is freed when the fusion has read its window's tiles for the last time, before that window's writes end, so the wait for a slot ends before the ``desc_done`` of the window that held it.

Completion and errors
~~~~~~~~~~~~~~~~~~~~~

Windows complete in the order of their descriptors. ``desc_done`` is 1 for one ``core_clk`` cycle for each window, after its last write response has been received. A window that a reset discards gives no ``desc_done``.

``desc_error`` is set by any of these, and stays set until a clear-error packet or a core reset:

- an unknown packet type;
- a read or write response other than OKAY (the data of such a read beat is used as received, and the window still completes);
- a stray write response, whatever its ``bresp`` (see Write responses);
- a fabric reset while the core domain is out of reset (a fabric reset still asserted when ``core_rst_n`` is released does not set it).

An error response or a stray write response reaches ``desc_error`` through a three-stage synchronizer and the flag register, so the flag is 1 after the fourth rising ``core_clk`` edge that follows the ``fabric_clk`` edge at which the response is accepted. A synchronizer stage that resolves late adds one edge. Each AXI master's error crossing toggles at most every other ``fabric_clk`` cycle. An error event in the cycle after a toggle of the same master is carried by the next toggle, one ``fabric_clk`` cycle later, together with any event of that cycle, and its four edges count from the edge of that toggle. If the response is accepted while the core domain is still leaving a reset, the edges are counted from the one that ends the first cycle in which ``desc_ready`` is 1, which is then the first of the four.

AXI read master
---------------

For each window the read master fetches the previous tile (rows 0 to 31) and then the current tile (rows 0 to 31). Row r of a tile starts at ``addr + r * in_pitch``, modulo 2^32. Each row is 32 bytes, read as one INCR burst of four 8-byte beats (``arlen`` = 3, ``arsize`` = 3, ``arburst`` = 1). A row that starts at byte 0xFF0 of a 4 KB page would cross the page, so it is split into two bursts of two beats (``arlen`` = 1), at the row's start and at the next page. The master has no ID signals, so all responses return in order.

At most 32 read bursts are outstanding (address accepted, last beat not yet received). ``axi_rd_rready`` is 0 only while the 64-beat read FIFO inside the block is full. The core side takes one beat per ``core_clk`` cycle, so at the stated clocks the FIFO never fills. With a ``core_clk`` slower than ``fabric_clk`` it can: ``axi_rd_rready`` then falls right after the edge that writes the 64th word, and rises again once a word taken by the core side has passed the three-stage pointer synchronizer into the fabric domain. ``rlast`` is not used; beats are counted from ``arlen``. Read latency is the time from a burst's AR handshake to the rising ``fabric_clk`` edge from which the slave presents the burst's first R beat, unless beats of earlier bursts still hold the R channel then. The beats of a burst follow back to back. With 32 bursts outstanding, the window rate holds for a read latency up to 850 ns and is missed at 935 ns in the bench's latency runs of ``make bench-latency`` at ``LEVEL=2_1`` (run 28). Release 3.0 holds it up to 1,900 ns (section Two-pipeline derivative).

Pixel x of a row is byte x of the row, so the beat at row offset 8k holds pixels 8k to 8k+7 with pixel 8k in bits 7:0.

AXI write master
----------------

For each window the write master stores the 32x32 output tile, rows 0 to 31. Row r starts at ``out_addr + r * out_pitch``, modulo 2^32, and is written as one INCR burst of four beats (``awlen`` = 3, ``awsize`` = 3, ``awburst`` = 1), split into two bursts of two beats at a 4 KB boundary as for reads. ``wstrb`` is 0xFF. The write master presents the AW of a burst and presents the burst's first W beat at the earliest from the rising edge after its AW handshake, so it never presents a W beat of a burst whose AW has not been accepted. At most 32 write bursts are awaiting their B response. The W channel carries up to one beat per ``fabric_clk`` cycle. While beats wait in the write FIFO and the AW of their burst was accepted at an earlier edge, the next beat is presented in the cycle after each handshake. The channel therefore idles only while ``axi_wr_wready`` is low, and for the cycle after an AW handshake whose beats were already waiting. ``axi_wr_bready`` is 1 whenever the fabric domain is out of reset. ``wlast`` marks the last beat of each burst.

Write responses
~~~~~~~~~~~~~~~

The write master keeps two counts. The data count steps at the ``fabric_clk`` edge that presents the last beat of a burst on W, before ``axi_wr_wready`` takes it. The response count steps for each response that is matched to a burst. A response accepted while the response count is below the data count is matched to the oldest burst whose last beat has been presented and whose response has not come, as the bursts were issued. Its ``bresp`` then counts as that burst's, and the response to a window's last burst completes the window. Because a burst's W beats are never presented before its AW is accepted, a matched response always belongs to a burst whose AW and last beat have both gone out.

A response accepted while the two counts are equal is stray, because no burst with its last beat presented awaits one. A stray response is still accepted (``axi_wr_bready`` stays 1), but it is matched to no burst, completes no window and gives no ``desc_done``. It sets ``desc_error`` whatever its ``bresp``, on the path and with the timing of an error response, and bursts and windows then go on as if it had not come. The one exception is the fabric side's drain after a reset: until the ``fabric_clk`` edge at which the fabric side reports that it is out of reset and its drain has ended (its ready report), error responses are dropped without setting the flag, and so are stray ones. Late responses to bursts that a reset cut off therefore move no count and set no flag when they come before the ready report. Section Resets gives the rule for the AXI slaves that keeps them from coming later.

.. list-table:: Write responses
   :header-rows: 1

   * - Case
     - Result
   * - A burst whose last beat has been presented awaits its response
     - Matched to the oldest such burst. ``desc_error`` is set if ``bresp`` is not OKAY.
   * - No burst awaits a response, between windows or while a window's bursts wait for their W beats
     - Stray. ``desc_error`` is set, for OKAY as well as SLVERR or DECERR.
   * - An early response while the last beat of a burst is presented and waits for ``axi_wr_wready``
     - Matched to that burst, because its last beat has been presented. Its window can give ``desc_done`` before the beat is taken, and the burst's own response, when it comes, is stray and sets ``desc_error``.
   * - An early response before a burst's last beat is presented, while no other burst awaits one
     - Stray. ``desc_error`` is set, and the burst still awaits its own response.
   * - Stray responses in consecutive cycles
     - Each is an error event. The second can reach ``desc_error`` one ``fabric_clk`` cycle late (section Completion and errors), so a clear that acts between the two leaves the flag set.
   * - Any response while the fabric side drains after a reset (``core_rst_n``, ``fabric_rst_n`` or both), up to and including the cycle that ends at its ready report
     - Matched if a burst awaits it, else dropped. No response in these cycles sets ``desc_error``.
   * - A stray response in the first cycle after the ready report, and later
     - Flagged, as above.
   * - A response while ``fabric_rst_n`` is asserted, or up to and including the third rising ``fabric_clk`` edge after its release (the first in test mode)
     - Not accepted, since ``axi_wr_bready`` is 0 until that edge, one edge longer if the reset synchronizer resolves late. Responses after that fall in the drain.
   * - ``test_mode`` = 1 with ``scan_en`` = 0
     - As in functional use. Test mode only bypasses the reset synchronizers, so the drain and its ready report follow the reset inputs directly.
   * - ``scan_en`` = 1
     - Not defined. The registers form the scan chains, and the counts hold whatever the chains shift into them.

Back-pressure on any channel (``arready``, ``rvalid`` gaps, ``awready``, ``wready``, ``bvalid`` gaps, ``desc_valid`` gaps) only delays the block, and every AXI output that is valid is held stable until its handshake.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-stage synchronizer in its clock. ``core_rst_n`` and ``fabric_rst_n`` must each be held low for at least 16 cycles of ``core_clk`` and 16 cycles of ``fabric_clk``, with both clocks running. This covers the reset synchronizers, the two-stage crossing of each reset into the other domain and back, and the one-cycle synchronous reset of every pipeline. Both resets may be asserted together, in either order, at any time.

No port accepts a transfer while the logic behind it is in reset. During a core reset alone the AXI ports still complete the bursts already issued (table below). Each handshake output (``desc_ready``, ``axi_rd_arvalid``, ``axi_rd_rready``, ``axi_wr_awvalid``, ``axi_wr_wvalid``, ``axi_wr_bready``) falls as soon as its own domain's reset is asserted, without waiting for a clock edge. After a reset ends, each domain keeps its ports closed until the other domain reports that it is out of reset and has finished its drain. The first transfer can then be accepted in the first cycle in which ``desc_ready`` is 1. When no burst is left to drain, as after every fabric reset, ``desc_ready`` rises within 4 ``core_clk`` periods plus 5 ``fabric_clk`` periods after the later release (9.6 ns at the clocks of release 2.1, 10.1 ns at those of release 3.0). The path is made of the two edges of the later domain's reset synchronizer, the two-stage crossing of the core's state into the fabric domain, the register of the fabric side's ready report and the two-stage crossing of that report into the core domain. Synchronizer stages that resolve late make it at most 6 periods of each clock.

.. list-table:: What a reset does
   :header-rows: 1

   * - Event
     - Core domain
     - Fabric domain
   * - ``core_rst_n`` alone
     - Every window in flight is discarded. Configuration returns to its reset values, ``desc_error`` is cleared and the packet framing restarts. ``desc_ready`` is 0 until the fabric side reports that its drain has ended.
     - Sees the core reset through a two-stage synchronizer, on assertion and on release. Issues no new AR or AW. None is first presented after the second rising ``fabric_clk`` edge after ``core_rst_n`` falls, or the third if a synchronizer stage resolves late. Completes every burst already issued, and a pending AR or AW: read beats are accepted and dropped, a W beat already presented is held unchanged until its handshake, and the burst's remaining W beats carry ``wstrb`` = 0. B responses are accepted.
   * - ``fabric_rst_n`` alone
     - Sees the fabric reset through a two-stage synchronizer. ``desc_error`` is 1 after the third rising ``core_clk`` edge after ``fabric_rst_n`` falls. ``desc_ready`` is 0 from the second rising ``core_clk`` edge after the second rising ``fabric_clk`` edge, and can accept beats until then. A stage that resolves late adds one edge of its clock to each. Every window in flight is discarded. Configuration and packet framing are kept. A descriptor whose first beat was accepted before the core domain ended its part of the reset is discarded, even if its last beat arrives later, and must be sent again. ``desc_ready`` is 0 until the fabric side is out of reset.
     - Reset. Every AXI handshake output is 0, and bursts in progress are abandoned. The AXI slaves must be reset with it (below).
   * - both
     - As for ``core_rst_n``.
     - As for ``fabric_rst_n``.

In test mode (``test_mode`` = 1) both reset synchronizers are bypassed, so the reset inputs act directly.

Reset the AXI slaves with ``fabric_rst_n``. No read beat or write response of a burst issued before a fabric reset may come after it, because the masters have no IDs and the block takes such a beat or response for one of a new burst. A read beat upsets the read master's count of outstanding bursts, even during the drain, and one after the ready report is also written into the next window's tile. The count can then wrap, so that no further AR is issued and the block hangs. A write response after the ready report is stray, or is matched to a burst of a new window, which then gives ``desc_done`` before its own tile is acknowledged.

Two-pipeline derivative
-----------------------

Release 3.0 has the ports, widths, packet formats, AXI behaviour, reset rules and results of release 2.1, bit for bit. It runs ``core_clk`` at 1,039.5 MHz (0.962 ns) and transforms both tiles of a window on one forward pipeline, one after the other, so it completes one window every 4,224 core cycles instead of 2,112. The table lists what differs at the ports.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 3.0
   * - ``core_clk``
     - 0.8417 ns (1,188 MHz)
     - 0.962 ns (1,039.5 MHz)
   * - Sustained rate
     - one window every 2,112 core cycles, 562,500 windows/s
     - one window every 4,224 core cycles, 246,094 windows/s
   * - Peak set of a window, after its start
     - 3,325 core cycles
     - 5,437 core cycles
   * - ``desc_done`` of a window
     - after the peak set, the candidate test, the fusion and the last write response
     - the same steps, so about 2,112 core cycles later after the window's start
   * - ``desc_done`` of a lone window, after the last beat of its tile reads
     - within 4,800 core cycles
     - within 6,912 core cycles
   * - Read latency that keeps the rate
     - 850 ns, missed at 935 ns (run 28)
     - 1,900 ns, missed at 2,090 ns (run 28)
   * - Bound of the crossings between the clocks, and of the reset inputs into ``core_clk``
     - 0.8417 ns
     - 0.962 ns
   * - Port budgets
     - 430 ps descriptor, 500 ps AXI
     - the same
   * - Minimum length of each reset
     - 16 cycles of each clock, both running (20 ns)
     - the same (20 ns)
   * - Outline and pin positions
     - 203.418 x 145.260 um, release 1.2's pins
     - 197.640 x 141.210 um, the same pins in the same order on each edge, at other positions

Completion
~~~~~~~~~~

A window starts when pipeline 0 takes the first row pass of its previous tile. Its current tile follows 2,112 cycles later, in a second pass on the same pipeline, so everything that depends on the current tile's spectrum moves by one pass. The peak set of a window is stored 5,437 cycles after its start, against 3,325 in release 2.1 (specification, section Two-pipeline derivative). The candidate test, the fusion, the writes and the write responses that follow are those of release 2.1, so a window's ``desc_done`` comes about 2,112 core cycles later after its start, while the write channel does not stall. A window sent to an idle block gives ``desc_done`` within 6,912 core cycles of the last beat of its tile reads (4,800 and 2,112 for the second pass), which the bench checks. The slowest lone window in the bench took 6,768 cycles (testbench document, section Checks). The rules of section Completion and errors are unchanged: one strobe for each window, in descriptor order, after its last write response.

The rules of ``desc_ready`` are unchanged too. Each window holds its slot about 2,112 cycles longer and windows start half as often, so while the frame controller sends descriptors faster than the rate, the port takes a window descriptor about once every 4,224 cycles. A configuration packet waits for every earlier window's ``desc_done``, so it waits about 2,112 cycles longer for the windows before it.

Read latency
~~~~~~~~~~~~

The read master keeps 32 row bursts (1 KB) outstanding, so it fetches a window's 2 KB in two round trips of the read latency. The derivative's window period is 4,063.5 ns (4,224 cycles of 0.962 ns), 2.29 times release 2.1's 1,777.8 ns, so it keeps its rate at a longer read latency (as section AXI read master defines it). The bench's latency runs of ``make bench-latency`` at ``LEVEL=2160p30`` (run 28) measured the following:

.. list-table::
   :header-rows: 1

   * - Read latency
     - Core cycles a window
     - Rate
   * - 1,900 ns (1,520 fabric cycles)
     - 4,224
     - kept
   * - 2,090 ns (1,672 fabric cycles)
     - 4,361 (4,195 ns)
     - missed

Above the limit a window takes about two read latencies, so the rate falls in proportion to the latency. The write master stores 1 KB a window, so the write bandwidth that the block needs falls by the same factor.

Resets with two pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum reset length of section Resets holds for the derivative as it stands: hold ``core_rst_n`` and ``fabric_rst_n`` each low for at least 16 cycles of ``core_clk`` and 16 cycles of ``fabric_clk``, with both clocks running. At 0.962 ns and 1.25 ns the fabric clock sets the bound, 20 ns, as in release 2.1. The table works each part of that length for two pipelines.

.. list-table::
   :header-rows: 1

   * - Part of the reset
     - Cycles of each clock
     - With two pipelines
   * - Reset synchronizer of the domain
     - 2 edges of its own clock
     - The same ``reset_sync`` in each domain.
   * - Crossing of each reset into the other domain and back
     - at most 4
     - The same two-stage ``sync_bits`` and ready report. The descriptor unit, both AXI masters, both FIFOs and the request crossings are unchanged.
   * - Synchronous reset of everything that carries a window
     - 1 ``core_clk`` cycle
     - ``window_reset`` resets the sequencer with its pass and window counters, the window function, both FFT pipelines, the spectrum buffer, the cross-power unit, the peak units and fusion in the same cycle. The pipelines reset side by side, so their number does not lengthen it, and every gated register bank takes its reset through its open gate.
   * - Handshake outputs
     - none, they fall at once
     - The same six outputs, driven by the same units and gated by the same synchronized resets.

These parts take at most 7 cycles of each clock, so 16 cycles leave the margin of release 2.1. The spectrum RAM and its read register have no reset and need none. A reset during a window leaves at most a stale previous-tile spectrum in the RAM, and the next window writes all 256 words in its own first pass (from 1,140 cycles after its start) before its first read (3,246 cycles after its start). No word written before a reset can therefore reach a port. The RAM's clock gates stay shut in reset, as those of every macro do.
