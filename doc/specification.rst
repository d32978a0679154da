Tuxford-SRU specification
=========================

Tuxford-SRU is the motion-compensated super-resolution upscaler of a 4K TV picture processor. For every 32x32 window of the incoming 1080p luma frame it measures the motion between the previous and the current frame by phase correlation, picks a quarter-pel vector for each of the four central 8x8 blocks, and writes a 32x32 tile of the 2160p output. Windows are placed at a 16-pixel stride, so each output tile covers the central 16x16 input pixels of its window at twice the resolution.

The block is built flat as one level, ``tuxford_sru``, on ASAP7 with seven metal layers. What is seen at the ports is in the interface document. This document gives the plan: clocks, the window schedule, the arithmetic that the reference model and the RTL share bit for bit, the units, the memories, the floorplan and the power grid.

Rate
----

The block sustains one window every 2,112 cycles of the 1,188 MHz ``core_clk`` (eight times the 148.5 MHz pixel clock), or 562,500 windows/s. 1080p60 needs 120 x 68 x 60 = 489,600 windows/s, so the margin is 15%. The 1,039.5 MHz grade of releases 1.0 to 1.2 gave 492,187 windows/s with the same schedule.

The rate is set by the three 2-D transforms. Each FFT pipeline streams 1,024 row samples and then 1,024 column samples per window through a transpose RAM with a single port, so the column pass can start only after the last row word is written. All passes start on a boundary of a free-running 32-cycle phase counter, which keeps every stage of every pipeline aligned without a handshake. The column pass starts ``COLUMN_OFFSET`` = 1,088 cycles after its row pass, and the next row pass follows the last column input at once, so the period of each pipeline is 1,088 + 1,024 = 2,112 cycles, exactly the goal.

The pipeline's core latency L sets how late the last row word is written. Count the cycles of a pass from the one in which the row pass's first sample is on the pipeline input. The row output leaves the core from cycle L, every fourth sample completes a RAM word, and the last word is written in cycle L + 1,024. The column pass presents its first read address in cycle ``COLUMN_OFFSET`` - 2 = 1,086, because the read passes the macro and its output register. A write takes effect at the end of its cycle and the RAM has a single port, so the last write must come in an earlier cycle than the first read:

    L + 1,024 <= 1,085, so L <= 61

At L = 62 the read takes the last write's cycle, the last row word is lost and the unit testbench reports wrong column samples. The column output is padded to the fixed ``FFT_LATENCY`` = 48, and the pad needs at least one register, so L <= 47 while ``FFT_LATENCY`` stays 48. Release 2.0's core latency is 46 cycles (43 in release 1.2), one cycle inside the pad limit and 15 inside the RAM limit. A core latency above 61 would add 32 cycles to every window, and one above 47 would move ``FFT_LATENCY`` and everything after it. Elaboration stops with an error if either limit is broken.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 0.8417 ns (1,188 MHz, eight times the 148.5 MHz pixel clock)
     - all processing, the descriptor port, the core side of both FIFOs
   * - ``fabric_clk``
     - 1.25 ns (800 MHz), asynchronous to ``core_clk``
     - both AXI4 masters, the fabric side of both FIFOs

Two modes are timed: ``func`` (both clocks at speed, ``test_mode`` = ``scan_en`` = 0) and ``shift`` (both clocks at 100 MHz, ``test_mode`` = ``scan_en`` = 1). Every register is a scan flop except the stages of the synchronizers and reset synchronizers, which are DFFASRHQN cells with an asynchronous reset and have no scan twin. Every enabled register bank is clock-gated through the ``clock_gate`` wrapper (ASAP7 ICG cell, test enable from ``scan_en``). The wrapper opens its gate while its domain is in reset, so that every gated register takes its synchronous reset. The gates of the macro clocks and of the macros' read registers stay shut in reset, since those registers have no reset (section Gated macro clocks).

Datapath registers use a synchronous reset, because ASAP7's scan flops have no asynchronous reset. Only control state is reset; data registers that are always written before they are read have no reset.

Each reset input passes through a ``reset_sync`` in its own clock (asserted asynchronously, released after two edges, bypassed when ``test_mode`` is 1). Each domain also sees the other domain's reset through a two-stage ``sync_bits``, on assertion and on release, so that no running logic sees a reset event between its clock edges. With ``test_mode`` = 1 and ``scan_en`` = 0 (capture), the block works as in functional use, except that each domain leaves reset at the rising edge of its reset input instead of two clock edges later.

.. list-table:: Reset signals inside the block
   :header-rows: 1

   * - Signal
     - Domain
     - Meaning
   * - ``core_reset``
     - core
     - output of the core reset synchronizer; resets the descriptor unit (configuration, framing, ``desc_error``) and gates ``desc_ready``
   * - ``window_reset``
     - core
     - ``core_reset``, or the fabric side not reporting ready (synchronized); resets everything that carries a window: sequencer, fetch, pipelines, peaks, fusion, the core side of both FIFOs
   * - ``fabric_reset``
     - fabric
     - output of the fabric reset synchronizer; resets all fabric logic and gates the AXI handshake outputs
   * - ``link_reset``
     - fabric
     - ``fabric_reset``, or the core domain in reset (synchronized); resets the fabric side of both FIFOs and the request crossings, and starts the drain of issued bursts

The logic resets from registered copies of ``core_reset`` and ``fabric_reset``, so that the reset nets do not limit timing. The synchronizer outputs themselves only close the handshake outputs, at once, and clear the synchronizers. Gray pointers and request toggles cross through three-stage synchronizers and the other domain's reset through two, so a value that a reset clears is never seen before that reset.

The fabric side reports ready to the core when it is out of ``fabric_reset``, sees the core out of reset, and has no burst left to drain. The core leaves ``window_reset`` only when it sees that report. The round trip through the two synchronizers takes at most four cycles of each clock, which the minimum reset length of 16 cycles of each clock covers.

Window schedule
---------------

Windows are numbered from 0 after reset, in descriptor order. Window n uses tile slot n mod 4. A slot holds the window's two tiles (tile RAM), its addresses, and its peak set, and moves through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - reset, or fusion has read the slot for the last time
     - the first beat of a window descriptor is accepted into it
   * - claimed
     - descriptor accepted; the read request goes to the fabric side in window order
     - all 256 beats of the two tiles are written
   * - fetched
     - tiles complete
     - the forward row pass of this window starts
   * - transforming
     - forward row pass started (it reads the slot for 1,024 cycles)
     - the peak set of this window is stored in the slot
   * - ready
     - peak set stored
     - candidate test of this window starts
   * - fusing
     - candidate test started (then fusion reads the slot)
     - fusion has read the slot for the last time

The forward row pass of the oldest fetched window starts at the first cycle at which the phase counter allows it and at least 2,112 cycles have passed since the previous forward start. Because each window's peak set is stored in its own slot, and a slot cannot be refetched before its fusion is done, a later window can never overwrite the peak set of a window that is still waiting for the candidate test, however long the write port stalls. Candidate test and fusion take windows in order, one at a time, and start a window only when its slot is ready and the fabric side has taken the window's write request. A write stall only holds fusion; the pipelines finish the windows already started and then wait for a free slot.

The inverse pipeline takes the cross-power stream as it arrives and follows the same pass rule. Its row pass arrives 2,112 cycles or more after the previous one, because the forward column passes are spaced so, and its column pass is done 2,112 cycles after its row pass began. It can therefore never be overrun.

Data flow
---------

1. ``tile_fetch`` writes the read beats of window n into slot n mod 4: previous tile in words 0 to 127 and current tile in words 128 to 255, word ``4r + k`` holding pixels 8k to 8k+7 of row r, pixel 8k in bits 7:0.
2. ``window_function`` reads the slot at one previous and one current word every eight cycles and feeds pipelines 0 (previous) and 1 (current) in lockstep, row by row in natural order, one windowed sample per cycle each.
3. Forward pipelines 0 and 1 transform rows and then columns. The row pass writes its output, in bit-reversed frequency order, into its transpose RAM; the column pass reads the RAM column by column in the stored order. The column output leaves in the order (``pos_x``, ``pos_y``), index ``t = 32 pos_x + pos_y``, with frequencies ``kx = bitrev(pos_x)`` and ``ky = bitrev(pos_y)``.
4. ``cross_power`` forms the normalized conjugate product and multiplies it by (-1)^(kx+ky).
5. Inverse pipeline 2 takes that stream as its row pass (bit-reversed in, natural ``y`` out for each ``pos_x``), then its column pass, and delivers the correlation surface row by row in natural order, index ``32 y + x``.
6. ``peak_tracker`` keeps the four largest local maxima; ``peak_refine`` turns them into quarter-pel vectors, stored in the slot.
7. ``candidate_test`` picks one vector per central 8x8 block; ``fusion`` writes the 32x32 output tile into the write FIFO, eight pixels a beat.

Arithmetic
----------

All values are two's complement integers. ``a >> s`` is an arithmetic shift right (floor). A complex sample is 24 bits, I in bits 11:0 and Q in bits 23:12. No step saturates. The ranges below show that no 12-bit value overflows, and the reference model checks every intermediate value against them.

Window function
~~~~~~~~~~~~~~~

For pixel ``p`` (0 to 255) at column x and row y of a tile, with configured coefficients ``w[0..31]`` (0 to 255)::

    wxy = (w[x] * w[y] + 128) >> 8          (0 to 254)
    I   = (p * wxy + 16) >> 5               (0 to 2,024)
    Q   = 0

FFT pipelines
~~~~~~~~~~~~~

A pass is 32 frames of 32 samples. Each frame passes five radix-2 stages. Twiddles are 12-bit values in units of 1/1024::

    c(k) = floor(1024 cos(2 pi k / 32) + 0.5)
    s(k) = floor(1024 sin(2 pi k / 32) + 0.5)
    forward: W(k) = c(k) - j s(k)           inverse: W(k) = c(k) + j s(k)

    cmul(d, W):  I = (dI*WI - dQ*WQ + 512) >> 10
                 Q = (dI*WQ + dQ*WI + 512) >> 10
    half(v):     (v + 1) >> 1, on I and Q separately

cmul with W = 1 or W = -j is exact, so those stages need no multiplier.

**Forward (pipelines 0 and 1), decimation in frequency.** Input in natural order, output in bit-reversed order. Stage s = 1 to 5 has span D = 32 >> s. For each n with (n mod 2D) < D, with a = x[n] and b = x[n+D]::

    x[n]     = half(a + b)
    x[n + D] = cmul(half(a - b), W((n mod D) * 16 / D))

**Inverse (pipeline 2), decimation in time.** Input in bit-reversed order, output in natural order. Stage s = 1 to 5 has span D = 1 << (s - 1). For each n with (n mod 2D) < D::

    b'       = cmul(x[n+D], W((n mod D) * 16 / D))
    x[n]     = half(x[n] + b')
    x[n + D] = half(x[n] - b')

Each 1-D pass therefore gives the DFT (or the inverse DFT without its 1/N) divided by 32. Every complex value that enters a stage has a magnitude of at most 2,024 (window) or 1,898 (cross-power), and neither a butterfly with halving nor a rotation by a twiddle of magnitude at most 1 raises it; the rounding adds under one unit per stage. No component exceeds 2,047.

Cross-power
~~~~~~~~~~~

For each sample index t (0 to 1,023 in stream order), with A from pipeline 0 (previous frame) and B from pipeline 1 (current frame)::

    PI = AI*BI + AQ*BQ                      P = A * conj(B), exact, 25 bits
    PQ = AQ*BI - AI*BQ

With this sign the correlation peak lies at v where cur(x) = prev(x + v). If the current picture moves right by 4 pixels, cur(x) = prev(x - 4) and v = -4.

If PI = PQ = 0 the output is 0. Otherwise:

1. Normalize. m = abs(PI) OR abs(PQ) (bitwise); n = number of bits of m. If n <= 15, X = PI << (15 - n) and Y = PQ << (15 - n); else X = PI >> (n - 15) and Y = PQ >> (n - 15).
2. Half-plane. If X < 0: X = -X, Y = -Y, and the result is negated at step 4.
3. CORDIC, 12 iterations i = 0 to 11, on (x, y) = (X, Y) in 18 bits and (u, v) = (4608, 0) in 16 bits::

       if y >= 0:  x, y, u, v = x + (y >> i), y - (x >> i), u - (v >> i), v + (u >> i)
       else:       x, y, u, v = x - (y >> i), y + (x >> i), u + (v >> i), v - (u >> i)

   (u, v) ends as 4608 times the CORDIC gain (1.64676) in the direction of (X, Y).
4. If step 2 negated: u = -u, v = -v. If t[9] XOR t[4] is 1: u = -u, v = -v. Because kx and ky are the bit reversals of t[9:5] and t[4:0], their lowest bits are t[9] and t[4], so this is (-1)^(kx+ky). It moves the zero vector to index (16, 16).
5. I = (u + 2) >> 2, Q = (v + 2) >> 2 (magnitude about 1,897, components at most 1,898).

After step 2, X can reach +32,768, so it needs 17 bits before the CORDIC widens it to 18.

Peak search
~~~~~~~~~~~

The correlation c(x, y) is the I part of the inverse pipeline's column output. A sample is a peak when 1 <= x <= 30, 1 <= y <= 30, it is greater than each of its four neighbours c(x-1, y), c(x+1, y), c(x, y-1), c(x, y+1), and greater than ``peak_threshold``. The tracker keeps the four largest peaks in rank order. A new peak is inserted above the first held peak that it exceeds; a peak equal to a held one goes below it, so among equal values the earlier in stream order ranks higher. A peak that ranks below four held peaks is dropped.

Each held peak keeps its four neighbours. After the last sample, with l = c(x-1), r = c(x+1), A = r - l and B = 2c - l - r (B > abs(A) for a strict maximum), the quarter-pel offset is chosen by comparisons::

    q = +2 if 2A >= B;   +1 if 7A >= B;   -2 if -2A >= B;   -1 if -7A >= B;   else 0

The same along y gives qy. The vector of the peak, in quarter pels, is ``vx = 4 (x - 16) + qx`` and ``vy = 4 (y - 16) + qy`` (-62 to 58).

The thresholds are those of a parabola through the three samples, moved to where this design's peaks put a true offset of 1/8 and 3/8 pixel. Release 1.0 used the parabola's own thresholds (q = +2 if 4A >= 3B, +1 if 4A >= B), which lean toward whole pixels because a phase-correlation peak is narrower than a parabola. The next section gives the study that set the new ones.

Refinement study
~~~~~~~~~~~~~~~~

The estimator was chosen on correlation surfaces that the model itself produces. ``model/refine_study.py`` runs the model from the window function to the peak search on the workload's texture at four window positions and on band-limited pictures (bands of 0.48 and 0.25 cycles per pixel, two seeds each), with and without Gaussian noise of 2 LSB on each tile, at shifts from -1 to +1 pixel in steps of 1/16 along each axis with seven values on the other (6,608 surfaces, 13,216 components). Its generated table, "Quarter-pel refinement study", gives the settings and every figure. You can repeat it with ``make refine-study`` (about nine minutes).

On the noise-free workload and band 0.48 surfaces, the median of A / B is 0.140 at a true offset of 1/8 pixel and 0.518 at 3/8, against 0.25 and 0.75 for a parabola. The rules 7|A| >= B (1/7) and 2|A| >= B (1/2) lie next to these ratios and need only a shift and a subtraction. The release 1.0 fit, this fit and the sinc-model ratio n / (n + c) compare as follows (mean absolute error in quarter pels without and with noise, and the share of exact components without noise):

.. list-table:: Refinement error by class of picture
   :header-rows: 1

   * - Class
     - Release 1.0 fit
     - Moved fit (chosen)
     - Sinc ratio
   * - workload
     - 0.382 / 0.376, 73%
     - 0.237 / 0.236, 97%
     - 0.326 / 0.324
   * - band 0.48
     - 0.383 / 0.380, 74%
     - 0.244 / 0.236, 97%
     - 0.337 / 0.327
   * - band 0.25
     - 1.570 / 1.665, 15%
     - 1.334 / 1.357, 19%
     - 1.160 / 1.169
   * - all
     - 0.689
     - 0.515
     - 0.537

The moved fit lowers the error on every class and gives q = 0 at every zero shift, with and without noise (528 components each). The sinc ratio is exact only for a full-band peak: at zero shift without noise it gives q = +-1 in 282 of 528 components, so it fails the rule that a still picture must refine to q = 0. It also moves the motion case's whole-pixel pans off their true vectors. The moved fit keeps the fit registers and their contents, so only the comparisons change.

In the workload case, 16 of the 21 windows hold a refined vector equal to the motion at the window's centre, against 13 with release 1.0's fit (the model's check ``workload_true_shift``). Of the other five, four lie in the region of extra motion around (88, 36), where the motion varies across the window, and one covers the disc of new content at (36, 44).

Candidate test
~~~~~~~~~~~~~~

Let C be the current tile and P the previous tile. The central blocks are k = 0 to 3, with column ``bx = k mod 2``, row ``by = k div 2`` and origin (8 + 8 bx, 8 + 8 by). The candidates are, in order, the zero vector (index 0) and the held peaks in rank order (indices 1 to 4).

The bilinear reference at quarter-pel position (qx, qy) is::

    ix = qx >> 2, fx = qx & 3, iy = qy >> 2, fy = qy & 3
    ref = ((4-fx)(4-fy) P[iy][ix] + fx(4-fy) P[iy][ix+1] + (4-fx)fy P[iy+1][ix] + fx fy P[iy+1][ix+1] + 8) >> 4

A pixel with weight 0 is not read. For block k, candidate (vx, vy) is valid when both of its components satisfy ``32 + 32 b + v >= 0`` and ``62 + 32 b + v <= 124``, with b = bx for vx and b = by for vy. This keeps every reference pixel of the block's SAD and of its part of the 2x grid inside the tile. The zero vector is always valid. For the block at x = 16 to 23, for example, vx may be at most 30, so an integer displacement above +7 is skipped.

For each valid candidate::

    SAD = sum over the 64 pixels (x, y) of the block of abs(C[y][x] - ref(4x + vx, 4y + vy))

The block takes the valid candidate with the least SAD; among equal SADs the lower index wins. The block is motion-compensated (``use_mc``) when that SAD is at most ``sad_threshold``.

Fusion
~~~~~~

Output pixel (X, Y), X and Y from 0 to 31, lies in block k = 2 (Y >> 4) + (X >> 4), whose vector is (vx, vy)::

    ix = 8 + (X >> 1), hx = X & 1, iy = 8 + (Y >> 1), hy = Y & 1
    up = ((2-hx)(2-hy) C[iy][ix] + hx(2-hy) C[iy][ix+1] + (2-hx)hy C[iy+1][ix] + hx hy C[iy+1][ix+1] + 2) >> 2
    mc = ref(32 + 2X + vx, 32 + 2Y + vy)
    w  = min(blend_static, 16) if (vx, vy) = (0, 0), else min(blend_motion, 16)
    out = (w * up + (16 - w) * mc + 8) >> 4   if use_mc
    out = up                                  otherwise

Output row Y goes to memory as four beats, beat j holding X = 8j to 8j+7 with X = 8j in bits 7:0.

Units
-----

Every unit is one module per file. Core-domain units take ``clk`` = ``core_clk``, ``rst`` = ``window_reset`` (the descriptor unit takes ``core_reset``) and the global ``phase[4:0]``, which counts every cycle and is 0 after ``window_reset``. A stream is ``*_valid``, ``*_first`` (first sample of a pass) and ``*_data``. Latencies marked fixed are constants in ``sru_pkg`` that the unit meets exactly.

.. list-table::
   :header-rows: 1

   * - Module
     - Function and interface
   * - ``fft_pipeline``
     - Parameters ``INVERSE`` and ``INPUT_PHASE``. Input stream ``in_*`` (a row pass: 1,024 consecutive samples, first sample when ``phase`` = ``INPUT_PHASE``). Owns its ``transpose_ram``. Starts its column pass ``COLUMN_OFFSET`` cycles after the row pass's first sample. Output stream ``out_*`` is the column pass's output, first sample ``FFT_LATENCY`` (fixed) after the column pass's first input. ``busy`` while a pass is in flight.
   * - ``transpose_ram``
     - 256x128 macro wrapper; 4 samples a word in bits 95:0, lane i in bits 24i+23:24i. A row-pass output sample (a, b), a = frame and b = position in it, goes to word 8a + (b >> 2), lane b & 3. The column pass reads in the order b = 0..31, a = 0..31.
   * - ``window_function``
     - Reads the slot (``rd_*`` port), applies w[x]w[y], and drives ``prev_*`` and ``cur_*`` in lockstep.
   * - ``cross_power``
     - Inputs ``a_*`` (pipeline 0) and ``b_*`` (pipeline 1) in lockstep; output ``out_*`` after ``CROSS_POWER_LATENCY`` (fixed) cycles. Counts t from ``a_first``.
   * - ``peak_tracker``
     - Input ``in_*`` (the correlation surface), ``peak_threshold``. After the last sample pulses ``done`` and holds up to four peaks with their neighbours.
   * - ``peak_refine``
     - On ``start`` computes the quarter-pel vectors; pulses ``done`` with ``vector_valid[3:0]``, ``vector_x[4]``, ``vector_y[4]`` (8 bits, signed).
   * - ``candidate_test``
     - On ``start``, with the slot's peak set and ``sad_threshold``, reads the slot and pulses ``done`` with ``choice_x[4]``, ``choice_y[4]``, ``use_mc[3:0]``.
   * - ``fusion``
     - On ``start``, with the choices and blend weights, reads the slot and writes 128 beats into the write FIFO (``out_valid``, ``out_ready``, ``out_data``); pulses ``last_read`` after its last slot read and ``done`` after its last beat.
   * - ``tile_fetch``
     - Pops the read FIFO and writes each beat into the slot being fetched; pulses ``fetch_done`` after 256 beats.
   * - ``descriptor_unit``
     - Parses packets, holds the configuration, raises ``desc_error``, hands window descriptors to the sequencer.
   * - ``window_sequencer``
     - Slot states, read and write requests to the fabric side, pass starts, peak sets, ``desc_done``.
   * - ``axi_read_master``, ``axi_write_master``
     - Fabric side: bursts from the requests, the drain after a core reset, the response error flag. The write master matches a write response to a burst only while a burst whose last beat has been presented awaits one, and flags any other response as stray (interface, section Write responses).
   * - ``async_fifo``
     - Gray-pointer FIFO on a ``cdc_ram``; both pointers and their synchronizers reset by either domain's reset.
   * - ``cdc_request``
     - A request with held payload crossing from one clock to the other, with a toggle and its acknowledge through ``sync_bits``.
   * - ``tile_ram``, ``transpose_ram``, ``cdc_ram``, ``clock_gate``, ``sync_bits``, ``reset_sync``
     - Wrappers: macros (each macro clock gated by its access enable, read registered at the macro output, two cycles from request to data), ICG cells and synchronizers.

Pipeline stages of the 1,188 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds datapath registers where the timing study at 0.8417 ns found whole classes of failing paths (run 12). The arithmetic and every result are those of release 1.2, and no control path to a port gains a cycle. Since release 2.1 the multiplier stage registers hold only the bits that reach bits 21:10 of the joined sum: bits 15:0 of the high products and their sums, bits 19:6 of the complex multiplier's low sums and bits 17:6 of the octant multiplier's low parts. Each stage's frame position keeps only the bits up to its span. Release 2.0 held 228 more register bits there, which synthesis removed because nothing read them.

.. list-table::
   :header-rows: 1

   * - Change
     - Class of the timing study
     - Latency, release 1.2 to 2.0
   * - Each twiddle multiplier takes three cycles. The complex multiplier forms the eight 12 x 6 partial products in the first, adds the two high products of each part and the two low products with the rounding constant in the second, and joins them as (high << 6) + low in the third. The octant multiplier selects its operands in the first cycle and splits the scale by 724 into 11 x 64 + 20 in the second.
     - FFT twiddle multiplier sums
     - multiplier 2 to 3 cycles, stages of span 16, 8 and 4 one cycle each, core latency 43 to 46; ``FFT_LATENCY`` stays 48
   * - The span-16 and span-8 stages register the twiddle table's output instead of its index.
     - FFT twiddle lookup and partial products
     - none
   * - The candidate test registers each tile word as it arrives, before the horizontal interpolation. Its read port keeps its timing, and its tag pipeline has one stage more (``TILE_READ_LATENCY`` + 2).
     - test select to candidate test (the tile word select)
     - candidate test one cycle longer; a window's ``desc_done`` 0 to 2 cycles later
   * - The window sequencer loads the peak set under test into registers at the edge that takes ``test_start``. The slot under test changes only at ``fusion_done``, so the loaded set is always the one that release 1.2 selected.
     - test select to candidate test (the peak set select)
     - none

Tile slot access
~~~~~~~~~~~~~~~~

Each tile RAM has one port. Within a slot only one unit is active at a time (fetch, then the window function, then candidate test, then fusion), and the top selects the port by the slot's state. A read request in cycle c returns its word at the end of cycle c + 2.

Floorplan
---------

The outline was derived once, from the netlist of the RTL freeze, and is frozen from then on, so that a later netlist change cannot move the outline that the SoC top plans around. That netlist of 46,923 cells holds 7,102.3 um2 of cells and 7,490.6 um2 of macros, 14,592.9 um2 in all. At 52% starting utilization this needs a core of 28,063 um2. With the width 1.4 times the height and a core offset of 2.16 um on every side, the core snaps to 3,687 sites of 0.054 um by 522 rows of 0.27 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 203.418 x 145.260 um (29,548.5 um2), width 1.4004 times the height
   * - Core
     - 199.098 x 140.940 um (28,060.9 um2), from (2.160, 2.160) to (201.258, 143.100) um
   * - Starting utilization of the freeze netlist
     - 52.0%

The floorplan script takes the die and core from these figures and reports the utilization that the netlist at hand gives in them. The targets check compares the final outline with the frozen figures. Macros keep orientation R0 or MY, with their pin edge toward the logic that uses them.

::

    north +------+------------+----------------------+------------+------+
          |      | TR0 (FFT0, |  TR2 (FFT2), cross-  | TR1 (FFT1, |      |
          |      | previous)  |  power, peaks        | current)   |      |
    west  | desc +------------+----------------------+------------+      | east
          | seq  | tile RAM 0,1 (facing) | candidate |tile RAM 2,3|      | (resets,
          |      | window, fetch         | test,     |  (facing)  |      |  scan)
          |      | AXI read       rd FIFO|fusion     |wr FIFO  AXI write |
    south +------+-----------------------+-----------+-------------------+

The three transpose RAMs stand against the north edge with their pin edges facing their pipelines, the two forward pipelines either side of the cross-power unit and the inverse pipeline, so that the cross links are short. The tile RAMs lie in facing pairs in the middle band, and the two-clock RAMs stand level with them near the middle, backed onto the inner tile RAMs, between the read and write masters and above the AXI pins. The band of rows under the tile RAMs and the two-clock RAMs is a channel along the south edge, in which the read data of the outer tile slots reaches the window function in the middle without crossing a macro. Soft keep-out bands in front of each macro's pin edge leave room for the hold buffers that the 50 ps hold requirement of the SRAM inputs needs.

Signals route on M2 to M7, and M1 is used only inside cells. The SoC reserves M7 bands 4.8 um wide on a 14.4 um pitch from the die's west edge; a routing blockage covers each band, and the block draws nothing in them.

Power grid
----------

The SoC feeds the block only at its boundary: the M7 straps at the north and south edges and the M6 straps at the east and west edges. The grid is sized so that the M7 straps alone hold the static drop of each rail within 3% (21 mV at the typical 0.70 V), and the M6 feed from the sides is margin.

The block draws about 55 mW (33 mW in the nine macros), or I = 79 mA per rail, spread over the die. A strap fed at both ends, with its current drawn evenly along its length, drops I R / 8 at its middle. With all straps of one rail in parallel across a die of height H, the drop is I ρ H / (8 w), where w is the total strap width of the rail and ρ is the sheet resistance of M7 (0.40 ohm per square). With H = 145.5 um this needs w = 27.3 um, or 13.4% of the die width for each rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch (um)
   * - M7, vertical
     - four VDD and four VSS in each 9.6 um gap between the reserved bands, on the track grid
     - 0.544
     - 14.4 for each strap, 1.152 between neighbours
   * - M6, horizontal
     - one VDD and one VSS pair, fed at the east and west edges
     - 0.288
     - 5.376
   * - M6, horizontal, interior
     - one VDD and one VSS pair halfway between the fed pairs, stopping at the core edge
     - 0.288
     - 5.376
   * - M5, vertical
     - one VDD and one VSS pair, left out over the register files
     - 0.12
     - 5.376
   * - M5, vertical, over each register file
     - four VDD and four VSS, 2 um clear of the macro's edges
     - 0.12
     - 1.344 for each strap, 0.192 between neighbours
   * - M1, M2
     - followpins on every row
     - 0.018
     - 0.54

The 14 gaps of the 203.6 um die hold 56 straps per rail, 30.5 um or 15.0% of the width, which gives 18.8 mV (2.7%) on M7 alone. The straps cover 4.35 um of each 9.6 um gap, so signals keep about half of the M7 outside the bands. The M5 and M6 pitch is a whole number of tracks on both layers, and the M6 to M7 vias are cut at a pitch of 0.34 by 0.08 um to meet the V6 spacing rule. The macros connect from their M4 rails to the M5 straps above them.

The two register files (``fakeregfile_64x64``, 8.36 x 28 um) near the south edge each draw 6.6 mW at sign-off, or 9.4 mA per rail, about nine times the mean current density of the die. The core pitch puts a single M5 pair over each of them, so all of that current reached the grid through one 0.12 um strap and its six V5 vias to M6, and the drop at the register files exceeded 3% on both rails. A macro grid therefore gives each register file four M5 pairs of its own, joined to every M4 rail below and to the M6 straps that cross them. They are kept 2 um from both edges of the macro, so the pin edge stays open in either orientation. The core M5 straps are cut only over the register file and a 0.2 um halo around it, because the core strap beside each register file also feeds the tile RAM next to it.

The sign-off power analysis adds the power of each macro that this specification allows to the macro's own Liberty power, so each macro is counted twice and the drop figures below are conservative. At 0.8417 ns it gives 70.5 mW at the workload, 43.0 mW of it in the macros, since the macro clocks are gated (section Gated macro clocks). Release 2.0, with the macro clocks ungated, drew 96.1 mW, 67.4 mW of it in the macros (88.0 mW and 63.8 mW at 0.962 ns): the logic's power and the macros' Liberty power rise with the clock, the allowances do not.

With release 1.2's grid the 1,188 MHz grade would exceed 3% at the two-clock RAMs, whose current runs up the M7 straps of their gaps as far as the M6 straps that cross them. The grid therefore has an interior M6 pair halfway between each two fed pairs over the whole core. The interior straps stop at the core edge, so they add no supply pin, and they join every M5 and M7 strap that they cross, which gives the macros' current more paths to the feeds. A macro grid of M6 over the two-clock RAMs alone was worse, because it takes the place of the fed M6 straps inside the RAM's halo (run 13).

A row segment that starts at a macro's halo meets its first M5 strap up to 4.6 um in, since the strap beside the macro lies over the halo, which the rows do not cross. A clock leaf buffer there set 3.06%. The tree step therefore moves every clock buffer and clock gate that lies more than 2.7 um (half the strap pitch) from the nearest M5 strap of its own row segment to that strap. Each memory clock buffer also stands beside the nearest ground strap that crosses its row, as since release 1.0, and its clock gate on the same strap one row away. Run 19 measured the following static drop of release 2.1. With the macro clocks gated, the register files draw far less, and the worst drop moved from the write FIFO's register file (2.64% in release 2.0, run 15) to the read registers of transpose RAM 2.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst point (um)
     - Margin to 3% (21 mV)
   * - VDD
     - 13.3 mV (1.89%)
     - ``g_pipeline[2].u_fft.u_transpose_ram.rdata[75]`` (112.9, 79.1)
     - 7.7 mV
   * - VSS
     - 12.9 mV (1.84%)
     - ``g_pipeline[2].u_fft.u_transpose_ram.rdata[61]`` (112.9, 76.7)
     - 8.1 mV

The write FIFO's register file is worse than the read FIFO's because a reserved band covers 3.6 um of its width, so fewer M7 straps stand over it. A fifth M7 strap per rail in each gap would add supply pins and bring back the overflow of run 06, so the grid keeps four.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance (in the top)
     - Macro
     - Size (um)
     - Use
   * - ``g_slot[0..3].u_tile_ram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42
     - one window each: previous tile in words 0 to 127, current in 128 to 255
   * - ``g_pipeline[0..2].u_fft.u_transpose_ram.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84
     - one 1,024-sample spectrum each
   * - ``u_read_fifo.u_ram.u_macro``, ``u_write_fifo.u_ram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - read-data FIFO (fabric to core) and write-data FIFO (core to fabric)

Macro area is 7,488 um2. The macro models give 218 ps from clock to output and 50 ps of setup and hold, at the typical corner only, so every figure that rests on them is an estimate. The kit ships no correct model of the two-clock macro, so the project has its own, with the LEF's pins.

Gated macro clocks
~~~~~~~~~~~~~~~~~~

The macros' Liberty charges 1.345 pJ on every edge of a clock pin, whatever the enable, so an ungated macro clock costs about 3.2 mW at 1,188 MHz and 2.15 mW at 800 MHz. In release 2.0 the eleven clock pins took 33.1 mW of the 96.1 mW at the workload, while their access enables were set in 6 to 57% of the cycles (power study, run 17). Since release 2.1 each wrapper therefore drives each macro clock pin through a ``clock_gate``, enabled by the access enable of that port.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro clock gates (enable)
     - Read register
   * - ``tile_ram``
     - ``u_macro_gate`` (``ce``)
     - behind ``u_data_gate`` (the access flag), hung early in the tree
   * - ``transpose_ram``
     - ``u_macro_gate`` (``ce``)
     - behind ``u_data_gate`` (the access flag)
   * - ``cdc_ram``
     - ``u_write_gate`` (``write_enable``, write clock), ``u_read_gate`` (``read_enable``, read clock)
     - behind ``u_data_gate`` (the read flag, read clock)

A macro does nothing on an edge with its enable low, so the gating does not change the function. The access flag is the port's enable registered in the cycle of the access, so the read register takes the macro output only in the cycle after an access, and holds it otherwise. A unit must take a read result in that cycle and no later: the macro models set the output unknown on a clock edge with the enable low, as an ungated macro would show it, and the unit benches check every take against the access two cycles before. The tile RAM's read register launches the tile words into the candidate test and the fusion's slot select, whose paths are among the tightest of the design, and a gate with the tree below it would launch them about 40 ps later. The tree step therefore raises each tile RAM's read register gate until those registers are clocked with the others (``EARLY_CLOCK_GATES``). A data enable on the free clock was tried first (run 18). Its hold multiplexers tied the registers to the access flag and pulled them to the slot select, beyond the read FIFO, so that 128 read nets of tile RAMs 0 and 1 crossed the read FIFO's pin edge and global route overflowed there. The gates' test enable is ``scan_en``, so every macro clock runs in scan shift. The gates of the macro clocks and read registers are not opened in reset.

Each gate drives the pin through the ``BUFx12f`` that has stood at every macro clock pin since release 1.0, because the gate alone would give over 100 ps of slew into the 25 fF pin. The tree step holds each gate back from the clock tree, hangs it two levels above the nearest register leaf and raises it while its macro would be clocked 10 ps or more after the mean register arrival at SS, so the macros are clocked with the registers around them and hold repair does not fall on the macro inputs (run 18). A raise that would leave more than 45 ps of estimated slew at the gate's clock pin gives the gate a clock buffer of its own at the upper net's driver instead, as both fabric-clock gates have, because the fabric tree has no branch near the register files.

Known limitations
-----------------

These were found while the design was built and tested, and are not corrected. Figures name the run that gave them.

- Every halving rounds half up, which adds about +0.25 of a unit per stage. Small high-frequency values that round alike in both spectra then give a stationary correlation peak at the zero vector, worth 100 to 600 in moving scenes. It takes one of the four peak places but never hides the zero vector, which is always a candidate.
- The refinement still has a residual error of 0.24 quarter pel on the workload's texture and 0.52 over the whole study, in which broad peaks of the 0.25 band dominate (1.33 quarter pels, where the stationary peak at the zero vector often ranks first). The one-step threshold 7|A| >= B clears the motion case's whole-pixel pan of 12 pixels, whose ``|A| / B`` is 0.131, by only 9%. The candidate test still compares each vector by SAD.
- The static drop of release 2.1 is 1.89% on VDD and 1.84% on VSS (run 19) against 3%, down from 2.64% and 2.60% in release 2.0. It rests on the interior M6 straps and on the clock buffers and gates standing beside an M5 strap of their row. The placed drop map of ``make ir-map`` reads about 1.4 times the sign-off figure and serves only to rank candidates. The analysis counts each macro's power twice (its Liberty power and the allowance of this specification), so the figures are conservative.
- Global route of release 2.1 ends with one gcell edge one track over its adjusted capacity (the router's reserve of 25% of the tracks), with free tracks left on it, in the channel under the write FIFO's south corner, where read nets of tile RAMs 2 and 3 and the fusion's nets pass under the register file; detailed routing is clean. Release 2.0's final layout had none. The register files' pin edges, the channel under them and the pockets above them are where every overflow of run 18 lay. Keeping global placement out of the pockets, a 6 um band in front of the register files' pins and a region for the tile fetch and the read FIFO's read registers took the overflow from up to 15 edges to one; a lower placement density, a smaller M2 reserve, an untimed global route and a grid without the interior M6 straps did not remove it (run 18).
- The worst clock pin of release 2.1 has 58.1 ps of slew at SS against the limit of 60 ps, at the clock pin of transpose RAM 1's gate, which hangs on a level-three net of the core tree. Release 2.0's worst was 53.5 ps. A gate whose raise would leave more than 45 ps of estimated slew takes a buffer of its own instead, as both fabric-clock gates do.
- The power figure rests on the workload's activity on the final netlist, in which a gated macro clock toggles only in the cycles of an access, and on the macro Liberty's flat energy per clock edge. The macros' allowances (33.0 mW) do not change with the gating.
- A write response is matched to a burst once that burst's last beat has been presented, not once it has been taken (interface, section Write responses). A memory that answers early, while the last beat waits for ``axi_wr_wready``, therefore completes the burst's window before its last beat is written, and the burst's own response is flagged as stray. Responses that break the AXI rules can thus end a window early but can no longer stop the write master, which release 1.1 did until a fabric reset.
- The spare gates of release 2.0 stand in 36 clusters of 26 cells, all free (generated table, Spare gates). There is no spare flip-flop, so a change in metal alone cannot add a register.
- The equivalence of the placed netlist with the RTL (``make equiv``) pairs every register with its RTL register. The proof holds ``scan_en`` and ``test_mode`` at 0, and with two clocks it looks for no glitch on clocks and resets and does not check the clock crossings. It reads flip-flop models whose state is named for Q instead of QN, which are proved equal to the kit's only for flip-flops with at most one asynchronous control in use. 68 RTL register bits that no logic reads are removed by synthesis and have no partner: the two high bits of each lane of the fusion product (16), bits 23:12 of the inverse pipeline's first two pad registers (24), 17 output bits of the last two CORDIC stages, six bits of the cross-power direction register and one of its stage valid bits, two bits of the candidate test's SAD tag, and bit 0 of the frame position in the span-2 stage of each forward pipeline. Release 2.0's proof had to let the registers settle freely, because 198 removed bits of the new multiplier stages still fed the logic of kept registers; since release 2.1 the multiplier stages hold only the bits that reach the product.
- One control mutant survives: the output valid of FFT pipeline 0 held at 1 changes only the cross-power unit's clock gates and valid flags, and no port. The bench may not reach inside the block, so no run can show it.
- No unit mutant of the FFT multipliers, the candidate test or the window sequencer survives (``make check-unit-mutants``, which ``make signoff`` runs), but three of them rest on narrow grounds. The candidate test's ``row[3]`` flipped while idle is proved without effect only by a proof that compares ``rd_addr`` while ``rd_enable`` is set and ``row`` while the test runs. The window sequencer's claim of a slot that is not free is proved without effect only for claims of a free slot, as the descriptor unit makes them. The sequencer mutant that changes slot 2's stored peak set in reset or scan is killed only by the comparison of port traces in the first cycle of a reset, which about 40% of the bench's random reset runs reach, and no rule of this specification defines the test outputs in reset.
- The write master's mutant that writes a burst record on every edge of the address gate is proved without effect at the ports only with ``scan_en`` at 0. With ``scan_en`` at 1 and 32 bursts awaiting their responses it can change ``desc_done``, which the interface leaves undefined in that state.
- The locked bench's errors run needs a ready report in the early half of a core cycle in one of its trials. That depends on the absolute timing of a window: with a cross-power latency of 19 cycles (a trial of release 2.0, not kept) all eight trials put it in the late half and the run failed, although the design answered correctly in each. A later change of the window's latency can fail that run with no fault in the design.
- The fusion still reads the slot word straight from the slot select into its interpolation; at 0.8417 ns that path meets in the layout and is not registered, because a register there would lengthen the fusion by up to 64 cycles a window.
- ``core_rst_n`` reaches ``desc_ready`` across the die through gates alone. The path misses at placement in every layout of runs 14 and 18 (-135.5 ps in release 2.1's) and meets from the tree on; at sign-off it is release 2.1's worst setup path, +29.7 ps (run 19).
- The registered copy of each synchronized reset is listed as a crossing of scheme other, which the sign-off takes on its reason and does not verify.
- The SRAM models have typical timing and power only, so every timing, power and drop figure that touches a macro is an estimate at SS and FF. This includes the setup and hold arcs of ``axi_rd_rdata`` and ``axi_rd_rvalid`` in the timing models.
- The abstract gives the supply pins only at the ends of the M7 and M6 straps on the die edge, and it has not been tried in a place and route of a top. The physical netlist is not compared with the layout by LVS, and the TT timing model is checked for its arcs but not against timing.
