Tuxford-SRU specification
=========================

Tuxford-SRU is the motion-compensated super-resolution upscaler of a 4K TV picture processor. For every 32x32 window of the incoming 1080p luma frame it measures the motion between the previous and the current frame by phase correlation, picks a quarter-pel vector for each of the four central 8x8 blocks, and writes a 32x32 tile of the 2160p output. Windows are placed at a 16-pixel stride, so each output tile covers the central 16x16 input pixels of its window at twice the resolution.

The block is built flat as one level, ``tuxford_sru``, on ASAP7 with seven metal layers. One RTL gives two products: release 2.1 for 1080p60 with three FFT pipelines at 1,188 MHz, and release 3.0 for 1080p30 with two pipelines at 1,039.5 MHz (section Two-pipeline derivative). Where this document does not name the product, it describes the three-pipeline one. What is seen at the ports is in the interface document. This document gives the plan: clocks, the window schedule, the arithmetic that the reference model and the RTL share bit for bit, the units, the memories, the floorplan and the power grid.

Rate
----

The block sustains one window every 2,112 cycles of the 1,188 MHz ``core_clk`` (eight times the 148.5 MHz pixel clock), or 562,500 windows/s. 1080p60 needs 120 x 68 x 60 = 489,600 windows/s, so the margin is 15%. The 1,039.5 MHz grade of releases 1.0 to 1.2 gave 492,187 windows/s with the same schedule. The two-pipeline derivative of release 3.0 takes 4,224 cycles a window at 1,039.5 MHz, or 246,094 windows/s (section Two-pipeline derivative).

The rate is set by the three 2-D transforms, one on each pipeline. (The two-pipeline derivative runs two forward transforms in turn on one pipeline, so its window takes two passes.) Each FFT pipeline streams 1,024 row samples and then 1,024 column samples per window through a transpose RAM with a single port, so the column pass can start only after the last row word is written. All passes start on a boundary of a free-running 32-cycle phase counter, which keeps every stage of every pipeline aligned without a handshake. The column pass starts ``COLUMN_OFFSET`` = 1,088 cycles after its row pass, and the next row pass follows the last column input at once, so the period of each pipeline is 1,088 + 1,024 = 2,112 cycles, exactly the goal.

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
     - 0.8417 ns (1,188 MHz, eight times the 148.5 MHz pixel clock); 0.962 ns (1,039.5 MHz) in release 3.0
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

The logic resets from registered copies of ``core_reset`` and ``fabric_reset``, so that the reset nets do not limit timing. The synchronizer outputs themselves close the handshake outputs at once and carry each reset to the other domain. A synchronizer is never cleared before the reset of the logic that reads it is asserted:

- The synchronizers of the other domain's running and ready reports are cleared while both the synchronizer output and its registered copy are asserted, so from the edge at which the registered copy rises, and are released with the synchronizer output.
- ``window_reset`` and ``link_reset`` therefore change only at clock edges. They clear the pointer synchronizers of the FIFOs, the toggle synchronizers of the request crossings and the event synchronizers on their own side, and the logic beside them at the next edge. While its reset is asserted, a FIFO reads as not full on its write side and empty on its read side, a request crossing neither sends nor takes a request, and the descriptor unit takes no error event from the event synchronizers.

Gray pointers and request toggles cross through three-stage synchronizers and the other domain's reset through two, so a value that a reset clears is never seen before that reset.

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
     - forward row pass started (it reads the slot for 1,024 cycles, and in release 3.0 for two spans of 1,024 cycles)
     - the peak set of this window is stored in the slot
   * - ready
     - peak set stored
     - candidate test of this window starts
   * - fusing
     - candidate test started (then fusion reads the slot)
     - fusion has read the slot for the last time

The forward row pass of the oldest fetched window starts at the first cycle at which the phase counter allows it and at least one window period (``WINDOW_PERIOD``, 2,112 cycles with three pipelines and 4,224 with two) has passed since the previous window's start. Because each window's peak set is stored in its own slot, and a slot cannot be refetched before its fusion is done, a later window can never overwrite the peak set of a window that is still waiting for the candidate test, however long the write port stalls. Candidate test and fusion take windows in order, one at a time, and start a window only when its slot is ready and the fabric side has taken the window's write request. A write stall only holds fusion; the pipelines finish the windows already started and then wait for a free slot.

The inverse pipeline takes the cross-power stream as it arrives and follows the same pass rule. Its row pass arrives one window period or more after the previous one, because the forward column passes are spaced so, and its column pass is done 2,112 cycles after its row pass began. It can therefore never be overrun.

Data flow
---------

The steps below are those of the three-pipeline product. In release 3.0, pipeline 0 transforms the previous and then the current tile, a spectrum RAM returns the previous spectrum in step with the current one, and pipeline 1 is the inverse pipeline (section Two-pipeline derivative).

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

**Forward (pipelines 0 and 1, pipeline 0 alone in release 3.0), decimation in frequency.** Input in natural order, output in bit-reversed order. Stage s = 1 to 5 has span D = 32 >> s. For each n with (n mod 2D) < D, with a = x[n] and b = x[n+D]::

    x[n]     = half(a + b)
    x[n + D] = cmul(half(a - b), W((n mod D) * 16 / D))

**Inverse (pipeline 2, pipeline 1 in release 3.0), decimation in time.** Input in bit-reversed order, output in natural order. Stage s = 1 to 5 has span D = 1 << (s - 1). For each n with (n mod 2D) < D::

    b'       = cmul(x[n+D], W((n mod D) * 16 / D))
    x[n]     = half(x[n] + b')
    x[n + D] = half(x[n] - b')

Each 1-D pass therefore gives the DFT (or the inverse DFT without its 1/N) divided by 32. Every complex value that enters a stage has a magnitude of at most 2,024 (window) or 1,898 (cross-power), and neither a butterfly with halving nor a rotation by a twiddle of magnitude at most 1 raises it; the rounding adds under one unit per stage. No component exceeds 2,047.

Cross-power
~~~~~~~~~~~

For each sample index t (0 to 1,023 in stream order), with A from pipeline 0 (previous frame) and B from pipeline 1 (current frame), or in release 3.0 A from the spectrum RAM and B from pipeline 0::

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
     - Reads the slot (``rd_*`` port), applies w[x]w[y], and drives ``prev_*`` and ``cur_*`` in lockstep. With two pipelines it drives one stream into pipeline 0, the previous tile in pass A and the current tile in pass B.
   * - ``spectrum_buffer``
     - Two pipelines only. Writes pass A's output of pipeline 0 into the spectrum RAM and reads it back during pass B, so that ``a_*`` of the cross-power unit follows pipeline 0's pass B output in lockstep (section Two-pipeline derivative).
   * - ``cross_power``
     - Inputs ``a_*`` (pipeline 0, or the spectrum buffer with two pipelines) and ``b_*`` (pipeline 1, or pipeline 0 with two pipelines) in lockstep; output ``out_*`` after ``CROSS_POWER_LATENCY`` (fixed) cycles. Counts t from ``a_first``.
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
     - Slot states, read and write requests to the fabric side, window and pass starts, peak sets, ``desc_done``.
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

This section gives the outline and floorplan of releases 1.0 to 2.1. Release 3.0 has an outline of its own, derived in section Two-pipeline derivative. The outline was derived once, from the netlist of the RTL freeze, and is frozen from then on, so that a later netlist change cannot move the outline that the SoC top plans around. That netlist of 46,923 cells holds 7,102.3 um2 of cells and 7,490.6 um2 of macros, 14,592.9 um2 in all. At 52% starting utilization this needs a core of 28,063 um2. With the width 1.4 times the height and a core offset of 2.16 um on every side, the core snaps to 3,687 sites of 0.054 um by 522 rows of 0.27 um.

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

The 14 gaps of the 203.6 um die hold 56 straps per rail, 30.5 um or 15.0% of the width, which gives 18.8 mV (2.7%) on M7 alone. The straps cover 4.35 um of each 9.6 um gap, so signals keep about half of the M7 outside the bands. The M5 and M6 pitch is a whole number of tracks on both layers, and the M6 to M7 vias are cut at a pitch of 0.34 by 0.08 um to meet the V6 spacing rule. The macros connect from their M4 rails to the M5 straps above them. Every M5 strap of VDD and VSS joins each followpin rail of its net that it crosses by a V2 to V4 via stack, also where a rail ends under the strap at a macro halo. The grid step lists each strap that is short of stacks, and the floorplan check fails on the placed and the final layout if any stack is missing, because the grid's own connectivity check passes a strap whose rails are still fed from the next straps.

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
   * - ``g_pipeline[0..2].u_fft.u_transpose_ram.u_macro`` (``[0..1]`` in release 3.0)
     - ``fakeram_256x128``
     - 16.72 x 84
     - one 1,024-sample spectrum each
   * - ``g_spectrum.u_spectrum_ram.u_macro`` (release 3.0 only)
     - ``fakeram_256x128``
     - 16.72 x 84
     - the previous tile's spectrum of the window in flight
   * - ``u_read_fifo.u_ram.u_macro``, ``u_write_fifo.u_ram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - read-data FIFO (fabric to core) and write-data FIFO (core to fabric)

Both products have nine macros and 7,488 um2 of macro area. The macro models give 218 ps from clock to output and 50 ps of setup and hold, at the typical corner only, so every figure that rests on them is an estimate. The kit ships no correct model of the two-clock macro, so the project has its own, with the LEF's pins.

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
   * - ``transpose_ram`` (the transpose RAMs, and the spectrum RAM in release 3.0)
     - ``u_macro_gate`` (``ce``)
     - behind ``u_data_gate`` (the access flag)
   * - ``cdc_ram``
     - ``u_write_gate`` (``write_enable``, write clock), ``u_read_gate`` (``read_enable``, read clock)
     - behind ``u_data_gate`` (the read flag, read clock)

A macro does nothing on an edge with its enable low, so the gating does not change the function. The access flag is the port's enable registered in the cycle of the access, so the read register takes the macro output only in the cycle after an access, and holds it otherwise. A unit must take a read result in that cycle and no later: the macro models set the output unknown on a clock edge with the enable low, as an ungated macro would show it, and the unit benches check every take against the access two cycles before. The tile RAM's read register launches the tile words into the candidate test and the fusion's slot select, whose paths are among the tightest of the design, and a gate with the tree below it would launch them about 40 ps later. The tree step therefore raises each tile RAM's read register gate until those registers are clocked with the others (``EARLY_CLOCK_GATES``). A data enable on the free clock was tried first (run 18). Its hold multiplexers tied the registers to the access flag and pulled them to the slot select, beyond the read FIFO, so that 128 read nets of tile RAMs 0 and 1 crossed the read FIFO's pin edge and global route overflowed there. The gates' test enable is ``scan_en``, so every macro clock runs in scan shift. The gates of the macro clocks and read registers are not opened in reset.

Each gate drives the pin through the ``BUFx12f`` that has stood at every macro clock pin since release 1.0, because the gate alone would give over 100 ps of slew into the 25 fF pin. The tree step holds each gate back from the clock tree, hangs it two levels above the nearest register leaf and raises it while its macro would be clocked 10 ps or more after the mean register arrival at SS, so the macros are clocked with the registers around them and hold repair does not fall on the macro inputs (run 18). A raise that would leave more than 45 ps of estimated slew at the gate's clock pin gives the gate a clock buffer of its own at the upper net's driver instead, as both fabric-clock gates have, because the fabric tree has no branch near the register files.

Two-pipeline derivative (release 3.0)
-------------------------------------

Release 3.0 is the lower-cost product for SoCs that upscale 1080p30 to 2160p30. It is built from the same RTL with two FFT pipelines instead of three, at the base grade's ``core_clk`` of 1,039.5 MHz. Pipeline 0 is forward and transforms both tiles of a window in turn, pipeline 1 is inverse, and a spectrum RAM holds the previous tile's spectrum until the current tile's spectrum leaves pipeline 0. Each window's results are those of the three-pipeline product bit for bit, so the arithmetic, the test cases and the ports are shared. The reference model gives each window's results for both pipeline counts, and its check ``generated_cases`` shows every case's results equal with both. What changes at the ports is in the interface document, section Two-pipeline derivative.

.. list-table:: The two products
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 3.0
   * - FFT pipelines
     - 3 (0 and 1 forward, 2 inverse)
     - 2 (0 forward, 1 inverse)
   * - ``core_clk``
     - 0.8417 ns (1,188 MHz)
     - 0.962 ns (1,039.5 MHz)
   * - Window period
     - 2,112 cycles (1,777.8 ns)
     - 4,224 cycles (4,063.5 ns)
   * - Rate
     - 562,500 windows/s
     - 246,094 windows/s
   * - Rate needed
     - 489,600 windows/s (1080p60)
     - 244,800 windows/s (1080p30)
   * - Margin
     - 14.9%
     - 0.53%
   * - Sign-off level
     - ``tuxford_sru_2_1``
     - ``tuxford_sru_2160p30``
   * - Outline
     - 203.418 x 145.260 um, frozen since release 1.0
     - its own, derived in section Outline of the derivative

Rate of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Pipeline 0 transforms the previous tile and then the current tile, each in a pass of 2,112 cycles, so a window takes two passes, or 4,224 cycles. At 0.962 ns that is 4,063.5 ns a window, or 246,094 windows/s (1,039.5 MHz / 4,224 = 246,093.75). 1080p30 needs 120 x 68 x 30 = 244,800 windows/s, so the margin is 0.53%, the margin of release 1.0 at 1080p60. The pass is the one derived in section Rate, with the same bound on the core latency. A core latency above 61 cycles would stretch each pass by 32 cycles and each window by 64, which this margin cannot take.

Pipeline count
~~~~~~~~~~~~~~

The pipeline count is the preprocessor define ``SRU_PIPELINES``, which is 2 or 3, and 3 when it is not defined. ``sru_pkg`` sets ``PIPELINES`` from it, and elaboration stops with an error for any other value. The derivative's design file defines ``SRU_PIPELINES=2``, and ``make LEVEL=2160p30`` builds it in ``build/2160p30/``. The bench takes its rate goal from the define ``SRU_WINDOW_GOAL`` (2112 or 4224), which each design file sets. The package derives the window timing from these constants:

.. list-table::
   :header-rows: 1

   * - Constant
     - Three pipelines
     - Two pipelines
   * - ``PASS_PERIOD``
     - 2,112
     - 2,112
   * - ``WINDOW_PASSES``
     - 1
     - 2
   * - ``WINDOW_PERIOD`` = ``WINDOW_PASSES * PASS_PERIOD``
     - 2,112
     - 4,224

The pass period of a pipeline is 2,112 cycles in both products. Pipeline 0 of the derivative runs its passes back to back, as the FFT unit bench runs them. The window sequencer spaces window starts by ``WINDOW_PERIOD`` and the two passes of a window by ``PASS_PERIOD``. Each of its counters is wide enough for its threshold, and elaboration stops if a threshold does not fit its counter. This matters because release 2.1's 12-bit spacing counter would take the threshold 4,224 - 20 as 108 without an error. The next window would then enter pipeline 0 at S + 1,056, while pass A runs until S + 2,111, and pass A's column pass would be lost.

Schedule of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

A window starts at cycle S, in which the first sample of its first row pass enters pipeline 0, on the 32-cycle phase grid. The table gives each step of a window in both products. Every figure follows from ``COLUMN_OFFSET`` (1,088), ``FFT_LATENCY`` (48) and ``CROSS_POWER_LATENCY`` (17). The peak tracker pulses ``done`` 3 cycles after the last correlation sample, and the refinement pulses ``done`` 10 cycles later, in the cycle at which the sequencer stores the peak set in the slot.

.. list-table:: Window schedule, in cycles after S
   :header-rows: 1

   * - Step
     - Release 2.1
     - Release 3.0
   * - Previous tile's row pass starts (pass A in release 3.0)
     - S, pipeline 0
     - S, pipeline 0
   * - Its column pass starts
     - S + 1,088
     - S + 1,088
   * - Previous tile's spectrum (A) leaves the pipeline
     - S + 1,136 to S + 2,159
     - S + 1,136 to S + 2,159
   * - Current tile's row pass starts (pass B)
     - S, pipeline 1
     - S + 2,112, pipeline 0
   * - Its column pass starts
     - S + 1,088
     - S + 3,200
   * - Current tile's spectrum (B) leaves the pipeline
     - S + 1,136 to S + 2,159
     - S + 3,248 to S + 4,271
   * - Cross-power output enters the inverse pipeline
     - S + 1,153, pipeline 2
     - S + 3,265, pipeline 1
   * - Next window can start
     - S + 2,112
     - S + 4,224
   * - Inverse column pass starts
     - S + 2,241
     - S + 4,353
   * - Correlation surface leaves the inverse pipeline
     - S + 2,289 to S + 3,312
     - S + 4,401 to S + 5,424
   * - Peak set stored in the slot
     - S + 3,325
     - S + 5,437

The cross-power output enters the inverse pipeline 2,112 cycles later in the window than in release 2.1. 2,112 is a multiple of 32, so its phase is 1 in both products and ``INVERSE_INPUT_PHASE`` does not change. The inverse row passes arrive 4,224 cycles apart and each takes 2,112, so the inverse pipeline cannot be overrun. The peak set comes 2,112 cycles later after the window's start than in release 2.1. The candidate test, the fusion and ``desc_done`` follow it as before, so ``desc_done`` also comes about 2,112 cycles later while the write port does not stall. The peak tracker, refinement, candidate test, fusion, fetch, descriptor unit, AXI masters, FIFOs and resets are unchanged.

The slot states and their order are those of section Window schedule, and the four slots stay. The window function reads the slot's previous words (0 to 127) during pass A and its current words (128 to 255) during pass B, one word every eight cycles, so the forward row passes read the slot in two spans of 1,024 cycles, from S and from S + 2,112. The transforming state therefore lasts about 2,112 cycles longer, until S + 5,437. The next window starts its pass A at S + 4,224, while this one is still transforming, as in release 2.1.

Spectrum RAM
~~~~~~~~~~~~

The derivative has nine macros, as release 2.1 has, with 7,488 um2 of macro area (7,490.6 um2 by the LEF sizes). The spectrum RAM takes the place of the second forward pipeline's transpose RAM.

.. list-table:: Memories of release 3.0
   :header-rows: 1

   * - Instance (in the top)
     - Macro
     - Use
   * - ``g_slot[0..3].u_tile_ram.u_macro``
     - ``fakeram_256x64``
     - one window each, as in release 2.1
   * - ``g_pipeline[0].u_fft.u_transpose_ram.u_macro``
     - ``fakeram_256x128``
     - transpose RAM of forward pipeline 0
   * - ``g_spectrum.u_spectrum_ram.u_macro``
     - ``fakeram_256x128``
     - spectrum A of the window in flight, 96 of 128 bits
   * - ``g_pipeline[1].u_fft.u_transpose_ram.u_macro``
     - ``fakeram_256x128``
     - transpose RAM of inverse pipeline 1
   * - ``u_read_fifo.u_ram.u_macro``, ``u_write_fifo.u_ram.u_macro``
     - ``fakeregfile_64x64``
     - read-data and write-data FIFOs, as in release 2.1

The spectrum RAM ``g_spectrum.u_spectrum_ram`` is a ``transpose_ram`` wrapper, generated only with two pipelines. The unit ``spectrum_buffer`` (``u_spectrum_buffer``) drives its port. A leaves pipeline 0 in the order t = 32 ``pos_x`` + ``pos_y`` of section Data flow, and is written as it leaves, four samples a word: sample t goes to word t >> 2, lane t & 3, in bits 24i+23:24i of lane i as in the transpose RAM. Bits 127:96 are written as 0. The RAM has no write mask, so the buffer collects four samples in a register and writes the word in the cycle after the fourth, one write every four cycles.

During pass B the RAM is read in the same order, two cycles ahead of B, because each read passes the macro and the wrapper's read register. It is read every cycle, once for each sample, as a column pass reads its transpose RAM, and each sample takes its lane from the word of its own access. A and B therefore reach the cross-power unit in lockstep, as pipelines 0 and 1 deliver them in release 2.1. Note that one read for every four samples would not do, because lanes 1 to 3 would then be taken 3 to 5 cycles after their access, against the rule of section Gated macro clocks that a unit takes a read result in the cycle after its access and no later.

.. list-table:: Spectrum RAM accesses, in cycles after S
   :header-rows: 1

   * - Access
     - Cycles
   * - Writes of A, one every four cycles (256)
     - S + 1,140 to S + 2,160
   * - Reads during B, one every cycle (1,024)
     - S + 3,246 to S + 4,269
   * - Next window's A leaves pipeline 0
     - from S + 5,360
   * - Next window's writes
     - from S + 5,364

The single port never takes a read and a write in one cycle. A window's writes end at S + 2,160, its reads run from S + 3,246 to S + 4,269, and the next window's writes start 1,095 cycles after its last read. Each word is written 2,106 cycles before its first read. A window reset between pass A and pass B leaves a stale A in the RAM, which the next window overwrites in its own pass A before it reads any word. No read can therefore take a word of another window, and neither the RAM nor its read register needs a reset. The model's checks ``two_pipeline_schedule`` and ``spectrum_ram_layout`` hold these cycles and the word layout.

Like every macro clock since release 2.1 (section Gated macro clocks), the spectrum RAM's clock is gated by its chip enable through the wrapper's ``u_macro_gate``. It has 256 writes and 1,024 reads in a window, so the macro sees about 1,280 clock edges in 4,224 cycles. The gate drives the pin through a ``BUFx12f`` beside it, as at every macro clock pin, because the gate alone gives too much slew into the 25 fF pin. The read register is behind its own gate, ``u_data_gate``, enabled by the access flag. The clock tree step finds and hangs these gates as it does those of the transpose RAMs. At the Liberty's 1.345 pJ an edge, the gated pin costs about 0.42 mW at 246,094 windows/s, against 1.40 mW ungated (an estimate on the typical-only macro model).

Size of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 synthesized 48,765 cells (run 19), of which each pipeline takes about 7,300. Without one forward pipeline, and with the spectrum buffer and the longer counters of the sequencer added, the derivative is estimated at about 41,500 cells at synthesis, against the 42,000 planned and the bar of 84,000 in the specification's limits. Both products share one RTL, so the pipeline stages of the 1,188 MHz grade stay. They leave slack at 0.962 ns, and the slow corner should need fewer SLVT cells.

The derivative's first synthesis (run 21) gave 40,894 cells of 6,265.4 um2 at 0.962 ns, 1.9% under the 42,000 planned, so the planned size stands. The table gives them by unit, from the synthesis's count (``unit_cells.txt``).

.. list-table:: Cells of release 3.0 by unit at synthesis (run 21)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - FFT pipeline 0 (forward)
     - 7,297
     - 1,788
   * - FFT pipeline 1 (inverse)
     - 7,236
     - 1,764
   * - spectrum buffer and spectrum RAM wrapper
     - 404
     - 234
   * - cross-power
     - 4,540
     - 803
   * - fusion, candidate test
     - 7,843
     - 1,507
   * - peak tracker, peak refine
     - 3,486
     - 1,516
   * - window sequencer, window function
     - 3,349
     - 931
   * - AXI write and read masters
     - 2,385
     - 664
   * - descriptor unit
     - 1,181
     - 404
   * - request crossings, FIFOs, fetch, tile RAM wrappers, synchronizers, top
     - 3,173
     - 881
   * - Total (estimate about 41,500 cells)
     - 40,894
     - 10,492

With two pipelines the window function reads every word into the previous word's register, so its current-word register ``cur_hold`` is never loaded, and coverage reports its load (``if (cur_load)`` and the assignment under it) as the derivative's only uncovered lines of that unit. The register serves no function in this product, and synthesis already leaves it out. The derivative's register list (``registers.tsv`` of run 21's synthesis) gives all 118 register bits of the current stream as removed and unused: ``cur_hold`` (64), ``cur_pixel`` (8), ``cur_high`` (12), ``cur_low`` (8), ``cur_data`` (24), ``cur_valid`` and ``cur_first``. Its clock gate ``u_cur_gate`` is not in the netlist. The three-pipeline netlist keeps 117 of those bits and the gate. No generate block is therefore added for it, and the RTL stays as frozen.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline is derived from its first synthesis, as release 1.0's was from its freeze netlist, and frozen at its RTL freeze. It joins the limits as the goal on ``die_area_um2`` then. You derive it in these steps:

1. Cell area. Take the cell area of the synthesized netlist. Before that netlist exists, use 0.151 um2 a cell (release 1.0's freeze netlist), which gives about 6,270 um2 at 41,500 cells.
2. Core area. Add the 7,490.6 um2 of the nine macros and divide by the starting utilization of 52%, which gives about 26,460 um2.
3. Die. The die is 1.4 times as wide as it is high, and the core lies 2.16 um inside it on every side. Solve (1.4 h - 4.32)(h - 4.32) = core area for the die height h.
4. Snap. Round the core height to whole rows of 0.27 um and the core width to whole sites of 0.054 um, and add the 2.16 um offset on every side again.

The floorplan script takes the die and core from the frozen figures, as it does for release 2.1, and the targets check compares the final outline with them.

The derivative's RTL is frozen after its first full pass (run 23), with the outline of the table below: a die of 197.640 x 141.210 um (27,908.7 um2), a core of 193.320 x 136.890 um (3,580 sites by 507 rows, 26,463.6 um2) and a starting utilization of 52.0% of the freeze netlist, run 21's 40,894 cells. The outline can be locked as the goal on ``die_area_um2``. A later change of the RTL needs a reason from a report, a review or a failing test, and the three-pipeline netlist must stay release 2.1's.

.. list-table:: Outline of release 3.0
   :header-rows: 1

   * - Figure
     - Estimate at 41,500 cells
     - Frozen value
   * - Cells and cell area at synthesis
     - 41,500 cells, 6,266.5 um2
     - 40,894 cells, 6,265.4 um2 (run 21)
   * - Core area needed at 52%
     - 26,456 um2
     - (6,265.4 + 7,490.6) / 0.52 = 26,453.8 um2
   * - Core
     - 3,580 sites by 507 rows, 193.320 x 136.890 um
     - 3,580 sites by 507 rows, 193.320 x 136.890 um (26,463.6 um2)
   * - Die
     - 197.640 x 141.210 um (27,909 um2), width 1.3996 times the height
     - 197.640 x 141.210 um (27,908.7 um2), width 1.3996 times the height
   * - Starting utilization
     - 52.0%
     - 52.0%

The frozen die is 5.5% smaller than release 2.1's 29,548.5 um2.

The north edge holds a column of macros over most of the core's height: a transpose RAM (84 um) against the north edge, a tile RAM (42 um) below it, and a 2 um halo under the tile RAM, over it and under the transpose RAM, 132 um in all. With a core about 137 um high, about 5 um of rows are left for the two channels, where release 2.1 had 8.94 um (140.94 - 132). Release 2.1's floorplan splits the spare height evenly between the channel under the tile RAMs and the one above them, which puts the tile RAMs' lower edge at 7.63 um from the die's south edge and leaves 3.47 um (12 rows) of rows under their halo. The same rule in the derivative's outline would leave that south channel about 1.4 um (5 rows). That channel carries the outer slots' read data to the window function and the read nets of tile RAMs 2 and 3 with the fusion's nets, where release 2.1's one overflowing gcell edge and every overflow of run 18 lay. The derivative therefore keeps release 2.1's 7.63 um under the tile row, and the middle channel, which now carries one window stream instead of two, takes what is left. There are two ways to do it, shown here at the estimated core height of 136.89 um:

.. list-table:: Macro column of release 3.0
   :header-rows: 1

   * - Figure
     - 2 um halos, tile row lifted
     - 1 um halos above and below the macros
     - Frozen value
   * - Column with halos
     - 132 um
     - 129 um
     - 132 um
   * - Tile RAMs' lower edge above the die's south edge
     - 7.63 um
     - 7.63 um
     - 7.63 um
   * - Rows under the tile RAMs' halo (south channel)
     - 3.47 um (12 rows)
     - 4.47 um (16 rows)
     - 3.47 um (12 rows)
   * - Rows between the tile RAMs' and transpose RAMs' halos (middle channel)
     - 1.42 um (5 rows)
     - 3.42 um (12 rows)
     - 1.38 um (4 whole rows, 1.08 um)

The macros' pins lie on their side edges, so a 1 um halo above and below a macro keeps its pin access. The 2 um halo stays on the pin edges. A global route of each column ran before the outline was frozen (run 22). With 1 um halos the global route of two of three placements ended with one gcell edge over its capacity in the south channel, and with 2 um halos none of the three did, so the derivative keeps 2 um halos and the tile row lifted.

::

    north +------+-----+----------------+--------+----------------+-----+------+
          |      | TR0 | FFT0 (forward),| spec-  | FFT1 (inverse),| TR1 |      |
          |      | MY  | cross-power    | trum   | peaks          | R0  |      |
          |      |     |                | RAM R0 |                |     |      |
    west  | desc +-----+----------------+--------+----------------+-----+      | east
          | seq  | tile RAM 0,1 (facing) | candidate |  tile RAM 2,3 (facing)  | (resets,
          |      | window, fetch         | test,     |                         |  scan)
          |      | AXI read       rd FIFO| fusion    | wr FIFO   AXI write     |
    south +------+-----------------------+-----------+-------------------------+

A macro has one pin edge, on its west side in R0 and on its east side in MY. The spectrum RAM therefore stands in R0 with its pins toward pipeline 0's output, so that its 96-bit write and read buses stay on pipeline 0's side. The plan put the cross-power unit on that side too, so that only its output (26 nets) would cross the spectrum RAM, but pipeline 0 and the spectrum unit fill about 57% of that column's rows, and the cross-power unit's 730 um2 would take it near 90%. The unit is left to global placement, which puts it partly west of transpose RAM 0 and partly east of the spectrum RAM (run 25). The tile RAMs, the two-clock RAMs and the south channel keep release 2.1's arrangement, scaled to the new width. The signal pins keep their sides and their order along each edge, spread over the new edges and clear of the reserved M7 bands.

Pipeline 0 is held in the column between transpose RAM 0's halo and the spectrum RAM's, from the tile row's halo up, with the spectrum buffer and the spectrum RAM's wrapper and tie cells, because both macros face that column. Left to global placement in the first pass (run 23), pipeline 0's first stage and its RAM wrapper stood west of transpose RAM 0, whose pins face east, and their nets crossed the macro over its pin edge on M6, the only layer that runs east and west above a macro. Global route overflowed there. The setting ``COLUMN_REGIONS`` names each column by the macros on its sides, its bottom and the name patterns of its cells. The detailed placer keeps every cell that is not a member out of a region, so a column names all that belongs in it, the macros' wrappers and tie cells included. The tree's buffers and the later repairs join no group, so the clock-tree step releases the columns before it builds the tree. Further columns, for the cross-power unit, the fusion and the candidate test, moved the overflow to other macros' edges (run 25), so the derivative keeps only this one.

The macro placement steps a macro east until no M5 strap pair of the core grid straddles an edge of its grid halo. The rows beside a macro end at that edge, and a strap that the edge cuts meets each rail for only a few nanometres, so the grid generator drops its via stacks there. In the first pass transpose RAM 0's halo edge cut a VSS strap, and 158 rails west of the macro had no stack to it. The macro now stands 0.362 um further east, at x 42.492 um. No macro of release 2.1 straddles a strap, so its floorplan is unchanged.

The grid keeps release 2.1's design (section Power grid), with feed points of its own at the new edges. The macro allowances are those of release 2.1 (33 mW), in a smaller die with a slower clock and half the transforms a second, so the drop is not expected to exceed release 2.1's 1.89%. Power at the workload is reported, and it has no goal.

Hand-off check at a top level
-----------------------------

The hand-off views are tried as the SoC's chip integration uses them, in a top that is built from the views of one level alone. Its netlist is the block instance with one top port for each block pin, written by the trial's script, so there is no top RTL and no second design. The die is the block's outline with a margin on every side that the script derives from the ring and the pin routes and rounds to the track grids, and the block stands in the middle as a fixed hard macro in R0, with the top's tracks on the block's grids. Every signal pin is joined to a top port on its own edge and layer. One crossing net runs on every top M7 track that lies wholly inside a reserved band, with a port at each end on the north and south die edges, 75 to a whole band, 1,050 in release 3.0 and 1,078 in release 2.1 with its cut band of 28. A VDD and VSS ring on M6 and M7 in the margin is joined to every supply pin through stubs laid from the integration notes' strap tables.

The trial passes only if global route ends with no overflow and detailed route with no violation, every band carries as many crossing nets straight over the block on M7, from its north edge to its south edge, as it has top tracks, and every supply pin shape of the abstract is touched by top metal of its own net. The timing part reads the functional and the shift models at SS and FF into a top whose clocks carry the block's clock arrival at each corner as source latency, because the port budgets count from that arrival, and whose port delays are the block constraints' external delays. Every port's setup and hold slack in that top must equal the block's own flat slack at the port within the view check's 2 ps optimistic and 20 ps pessimistic. The trial runs no DRC or LVS of its own, since those are the sign-off command's checks. ``make trial-test`` sees each part fail on a damaged input: an abstract with one band obstructed, an abstract with one supply pin moved off its strap end, a model with one setup arc cut by 30 ps and a top clock without its latency.

The abstract's M7 obstruction between two bands ends at the block's outermost M7 shape on each side. It reached the band edges in releases 2.1 and 3.0, and the technology's spacing to a wide obstruction (0.072 um) then took up to three tracks of each band from the top. The scan shift mode has timing models of its own, written from the shift constraints, in which the held inputs ``test_mode``, ``scan_en`` and both resets have no arcs.

Known limitations
-----------------

These were found while the design was built and tested, and are not corrected. Figures name the run that gave them.

- Every halving rounds half up, which adds about +0.25 of a unit per stage. Small high-frequency values that round alike in both spectra then give a stationary correlation peak at the zero vector, worth 100 to 600 in moving scenes. It takes one of the four peak places but never hides the zero vector, which is always a candidate.
- The refinement still has a residual error of 0.24 quarter pel on the workload's texture and 0.52 over the whole study, in which broad peaks of the 0.25 band dominate (1.33 quarter pels, where the stationary peak at the zero vector often ranks first). The one-step threshold 7|A| >= B clears the motion case's whole-pixel pan of 12 pixels, whose ``|A| / B`` is 0.131, by only 9%. The candidate test still compares each vector by SAD.
- The static drop of release 2.1.2 is 1.83% on VDD and 1.81% on VSS (run 32) against 3%, down from 2.64% and 2.60% in release 2.0, and that of release 3.0.2 is 1.86% and 1.87%. It rests on the interior M6 straps and on the clock buffers and gates standing beside an M5 strap of their row. The placed drop map of ``make ir-map`` reads about 1.4 times the sign-off figure and serves only to rank candidates. The analysis counts each macro's power twice (its Liberty power and the allowance of this specification), so the figures are conservative.
- Global route of release 2.1.2 ends with three gcell edges one track over their adjusted capacity (the router's reserve of 25% of the tracks) on M6 at x 58.1 to 59.9 um, y 63.3 um, with free tracks left on them, after the repairs at global route (run 32); detailed routing is clean. Release 2.1's layout had one such edge, in the channel under the write FIFO's south corner, and release 2.0's none. Release 3.0.2's global route ends with none. The register files' pin edges, the channel under them and the pockets above them are where every overflow of run 18 lay. Keeping global placement out of the pockets, a 6 um band in front of the register files' pins and a region for the tile fetch and the read FIFO's read registers took the overflow from up to 15 edges to one; a lower placement density, a smaller M2 reserve, an untimed global route and a grid without the interior M6 straps did not remove it (run 18).
- The worst clock pin has 52.2 ps of slew at SS against the limit of 60 ps in release 2.1.2, at the clock pin of the peak refinement's gate, and 51.7 ps in release 3.0.2, at a leaf buffer (run 32). A memory clock gate whose estimated slew would exceed 45 ps where it hangs, or 40 ps in the derivative, takes a buffer of its own at its net's driver, because the routed slew on a branch net of the derivative's tree came out up to 18 ps above the estimate.
- The power figure rests on the workload's activity on the final netlist, in which a gated macro clock toggles only in the cycles of an access, and on the macro Liberty's flat energy per clock edge. The macros' allowances (33.0 mW) do not change with the gating.
- A write response is matched to a burst once that burst's last beat has been presented, not once it has been taken (interface, section Write responses). A memory that answers early, while the last beat waits for ``axi_wr_wready``, therefore completes the burst's window before its last beat is written, and the burst's own response is flagged as stray. Responses that break the AXI rules can thus end a window early but can no longer stop the write master, which release 1.1 did until a fabric reset.
- The spare gates of release 2.0 stand in 36 clusters of 26 cells, all free (generated table, Spare gates). There is no spare flip-flop, so a change in metal alone cannot add a register.
- The equivalence of the placed netlist with the RTL (``make equiv``) pairs every register with its RTL register. The proof holds ``scan_en`` and ``test_mode`` at 0, and with two clocks it looks for no glitch on clocks and resets and does not check the clock crossings. It reads flip-flop models whose state is named for Q instead of QN, which are proved equal to the kit's only for flip-flops with at most one asynchronous control in use. 68 RTL register bits that no logic reads are removed by synthesis and have no partner: the two high bits of each lane of the fusion product (16), bits 23:12 of the inverse pipeline's first two pad registers (24), 17 output bits of the last two CORDIC stages, six bits of the cross-power direction register and one of its stage valid bits, two bits of the candidate test's SAD tag, and bit 0 of the frame position in the span-2 stage of each forward pipeline. Release 2.0's proof had to let the registers settle freely, because 198 removed bits of the new multiplier stages still fed the logic of kept registers; since release 2.1 the multiplier stages hold only the bits that reach the product.
- One control mutant survives: the output valid of FFT pipeline 0 held at 1 changes only the cross-power unit's clock gates and valid flags, and no port. The bench may not reach inside the block, so no run can show it.
- No unit mutant of the FFT multipliers, the candidate test or the window sequencer survives (``make check-unit-mutants``, which ``make signoff`` runs), but three of them rest on narrow grounds. The candidate test's ``row[3]`` flipped while idle is proved without effect only by a proof that compares ``rd_addr`` while ``rd_enable`` is set and ``row`` while the test runs. The window sequencer's claim of a slot that is not free is proved without effect only for claims of a free slot, as the descriptor unit makes them. The sequencer mutant that changes slot 2's stored peak set in reset or scan is killed only by the comparison of port traces in the first cycle of a reset, which about 40% of the bench's random reset runs reach, and no rule of this specification defines the test outputs in reset.
- The write master's mutant that writes a burst record on every edge of the address gate is proved without effect at the ports only with ``scan_en`` at 0. With ``scan_en`` at 1 and 32 bursts awaiting their responses it can change ``desc_done``, which the interface leaves undefined in that state.
- Until release 3.0, the bench's errors run needed a ready report in the early half of a core cycle in one of its trials, which depended on the absolute timing of a window. The bench now starts each of that run's two core resets at a moment that its own model of the reset release picks, so that the report lands once in each half of a core cycle whatever the window timing; the measured report still decides the run, and it holds at both schedules.
- The fusion still reads the slot word straight from the slot select into its interpolation; at 0.8417 ns that path meets in the layout and is not registered, because a register there would lengthen the fusion by up to 64 cycles a window.
- ``core_rst_n`` reaches ``desc_ready`` across the die through gates alone. The path misses at placement in every layout of runs 14 and 18 (-135.5 ps in release 2.1's) and meets from the tree on. At sign-off it has +17.8 ps in release 2.1.2 and +86.9 ps in release 3.0.2 (run 32).
- The registered copy of each synchronized reset is listed as a crossing of scheme other, which the sign-off takes on its reason and does not verify.
- The SRAM models have typical timing and power only, so every timing, power and drop figure that touches a macro is an estimate at SS and FF. This includes the setup and hold arcs of ``axi_rd_rdata`` and ``axi_rd_rvalid`` in the timing models.
- The abstract gives the supply pins only at the ends of the M7 and M6 straps on the die edge. The top-level trial (run 30) joins all of them with a ring and routes a crossing net on every band track, but it runs no DRC or LVS of its own, and the physical netlist is not compared with the layout by LVS. The TT timing models are checked for their arcs but not against timing.
- The timing models lump each input's port wire into its pin capacitance and also count the wire's delay in their arcs, so a driver at the top sees more load than in the flat block. The hold of the inputs with the longest port wires reads up to 2.56 ps optimistic through the models in release 2.1.2 and 5.52 ps in release 3.0.2 against the block's own flat slack in the trial, and up to 2.96 ps and 5.04 ps in the view check, over the 2 ps that both allow (run 32). Writing the models with the driving cells kept gave the same models, and no single scale of the pin capacitance removes it without making setup optimistic elsewhere. The integration notes list the ports.
- The read master counts every read beat that it accepts, also during the drain after a fabric reset. A beat of a burst issued before the reset that comes after it therefore upsets the count of outstanding bursts, and once the count wraps no further AR is issued and the block hangs. The masters have no IDs, so the interface requires the AXI slaves to be reset with ``fabric_rst_n`` instead (interface document, section Resets).
- The bench's ``limits`` run fills the read FIFO with ``core_clk`` at 2.5 ns, slower than the 2.0 ns that the interface document supports. It sends no error event at that clock.
- In the scan shift mode, with ``scan_en`` held at 1, the open timer passes no clock edge through the kit's clock gates, so the view check and the trial hold the scan flops' SE pins at 1 instead of the port when they time the flat block.
