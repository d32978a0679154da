Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it. A second review read the plan again later. Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. Bench runs are named by their plusargs (see the testbench notes).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Window rate. One step barrier for all units puts the forward column, cross-power and inverse row latencies inside one step: at least 2,169 cycles a window against the 2,112 needed.
     - high
     - Pipelines run on their own pass control, aligned to a 32-cycle phase; the inverse pipeline is skewed behind the forward pair. Period 1,088 + 1,024 = 2,112 cycles (specification, Rate).
     - ``test=workload`` prints ``window_cycles``, held to 2,112 by the locked goal
   * - Peak neighbours at the wrap. A static scene puts the peak at (0,0), whose neighbours arrive 31 and 992 samples later, from another window; a shift of -0.25 pixel refines to 0.
     - high
     - Cross-power multiplies by (-1)^(kx+ky), so the zero vector lies at (16,16). Search on indices 1 to 30; the tracker waits for all four neighbours and stores them with each peak.
     - ``test=motion`` (shifts of 0, -0.25, +0.5, -1.0 pixel) against the model; the model's own sub-pel check
   * - Vectors beyond the tile. A 12-pixel pan needs previous pixels 28 to 36 for the block at x = 16 to 23, and the address wraps into the next row.
     - high
     - A candidate is skipped for a block when any bilinear reference of its SAD or its 2x grid leaves the tile; the zero vector is always valid.
     - ``test=motion`` (pan of +12 and -12 pixels); the model's check of skipped candidates against the rule worked by hand
   * - Shared tile RAM port. Both forward pipelines need a word of the same single-port tile RAM in the same cycle.
     - medium
     - One reader per slot alternates previous and current words into hold registers; both streams stay in lockstep.
     - assertion in ``cross_power`` that its two inputs are in lockstep; every bench run's output against the model
   * - Fetch bandwidth. With credits limited to the 64-entry FIFO, a window needs four round trips, 2,470 ns at 600 ns latency against a 2,032 ns window.
     - medium
     - Up to 32 row bursts outstanding; ``axi_rd_rready`` low only when the read FIFO is full; a slot is refetched as soon as fusion releases it.
     - ``test=latency`` (600 ns read latency) measures the rate
   * - One-domain reset and the FIFOs. A core reset alone clears the write pointer while the fabric's read pointer stays at 40, and every tile after it is shifted.
     - high
     - Both pointers and their synchronizers are reset by either domain's reset; drains run from counters; each side waits for the other's ready report.
     - ``test=reset_core``, ``test=reset_fabric``, then a full case checked against the model
   * - Clock gates and synchronous reset. A bank behind a closed gate keeps its value through reset, and fusion writes a window that the reset ended.
     - high
     - The ``clock_gate`` wrapper opens while its domain is in reset.
     - ``test=reset_core`` (no ``desc_done`` or write for a discarded window); the four-state simulation after reset
   * - Handshake at the reset edge. ``core_rst_n`` falls between edges with ``desc_valid`` and ``desc_ready`` high, and the controller counts a descriptor that the block drops.
     - medium
     - Every handshake output is gated by its domain's synchronized reset and falls at once.
     - bench assertions that no handshake output is 1 while its reset is asserted; the first-cycle access after each reset
   * - IR drop with boundary feed. The stock grid, fed only at the north and south edges, drops about 7.3%.
     - medium
     - Feed points at the boundary listed as sources; M7 straps of about 13% of the die width per rail; wide buses on M4 to M6.
     - the sign-off IR analysis at the workload's power

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Motion sign. With P = F_cur conj(F_prev), a picture moving right by 4 pixels gives vector +4, but the reference reads prev(x + v) and needs -4; model and RTL would agree and both be wrong.
     - high
     - P = F_prev conj(F_cur), so the peak lies at v with cur(x) = prev(x + v) (specification, Cross-power).
     - the model's motion check against the true shift, worked out from the frames; ``test=motion``
   * - Peak set overwritten. A long write stall holds fusion of window n while windows n+1 and n+2 finish their transforms; one held peak set is overwritten.
     - high
     - Each tile slot stores its own window's peak set, and a slot is refetched only after its fusion, so no later window can overwrite it.
     - ``test=backpressure`` with a write stall of 5,000 core cycles
   * - Reset crossing into running logic. The other domain's reset, asserted asynchronously, reaches synchronous logic between edges.
     - high
     - Each domain sees the other's reset through a two-stage synchronizer on assertion and release; the minimum reset length covers it.
     - ``test=reset_both`` sweep over every cycle offset; the sign-off crossing check
   * - W beat changed under a core reset. A presented W beat with ``wready`` low has its strobes forced to 0 by the drain.
     - medium
     - The presented beat is held until its handshake; only later beats carry ``wstrb`` = 0.
     - ``test=reset_core`` with ``wready`` held low at the reset; the bench's AXI stability check
   * - AXI during a core reset. One rule closes every port while the far side is in reset, another completes issued bursts.
     - medium
     - The fabric side completes every issued burst and a pending AR or AW, and issues nothing new (interface, Resets).
     - ``test=reset_core``
   * - Descriptor framing after a fabric reset. A descriptor's first beat is accepted, then the fabric is reset; the second beat would be taken as a new packet.
     - medium
     - A fabric reset keeps framing and configuration, and discards every descriptor begun before it; ``desc_error`` is set.
     - ``test=reset_fabric``

Later findings
--------------

Faults found while the design was built, each worked through as a case.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Shift sign. The specification negated samples whose index t has an odd number of 1 bits, which is not (-1)^(kx+ky); a 4-pixel move then gave its largest correlation at the wrong place and vectors of (4, -28).
     - high
     - Negate where t[9] XOR t[4] is 1, the lowest bits of kx and ky (specification, Cross-power).
     - the model's motion and sub-pel checks; ``test=motion``
   * - Ready from data. With 430 ps of input and of output budget on the descriptor port, a path from ``desc_data`` to ``desc_ready`` has about 72 ps and missed by 74 ps.
     - medium
     - ``desc_ready`` is decided a cycle ahead from registers; a first beat may wait one extra cycle while windows are in flight (interface, Descriptor port).
     - the bench's ready rule on every run; sign-off slack on the port
   * - Resets in scan shift. With the reset inputs live in shift mode, a reset reached the other clock's domain 1.4 ns late and removal at the reset synchronizers missed by 44 ps.
     - medium
     - Both resets are held inactive while the chains shift, by case analysis in the shift constraints.
     - sign-off slack in mode shift
   * - Power above the plan. The workload draws 87.8 mW, not 55, and the boundary-fed grid dropped 3.29% on VDD, peaking at the two-clock RAMs near the south edge.
     - medium
     - The grid over the two-clock RAMs is strengthened (specification, Power grid).
     - sign-off IR analysis at the workload's power (runs 03 and 04)

Release 1.1 review
------------------

The plan of release 1.1, the refinement's correction by a functional patch on the routed layout of release 1.0, was reviewed against the requirements, the plan and the built design of release 1.0 (the plan's design review, part Release 1.1). Its findings are numbered 10 to 14 there. Each row gives the failing case, the fix that the plan and this project carry, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10, estimator. The sinc-model ratio n/(n + c) is exact only for a full-band peak; on a band-limited peak a small noise gives q = +-1 at zero shift.
     - high
     - A study on the model's own correlation surfaces (the workload's texture and band-limited pictures, with and without noise, shifts of -1 to +1 pixel in steps of 1/16) chose the parabolic fit with moved thresholds, one step where 7|A| >= B and two where 2|A| >= B. It lowers the mean error on every class and gives q = 0 at every zero shift; the sinc ratio gives q = +-1 in 282 of 528 noise-free zero-shift components (specification, Refinement study).
     - ``make refine-study`` (``model/refine_study.py``, table in the specification); the refinement unit bench's cases below, at and above each threshold and its 300 mutants of ``peak_refine`` (``make check-units``)
   * - 11, cases and configuration. Cases regenerated for 1.1 fail the 1.0 RTL; a 1.1 configuration that sets only the netlist still checks the 1.0 RTL; the top bench cannot see refined vectors.
     - high
     - The RTL, model, cases and benches of ``main`` move to 1.1 together; ``signoff/tuxford_sru_1_1.toml`` reads the 1.1 design description; the model counts the workload windows that hold the true shift (16 of 21); the unit bench takes the directed threshold cases.
     - CI on the 1.1 ``main`` (``make check``: the model's checks, the unit benches, the sign-off's design, bench, mutants and coverage checks); the sign-off's rtl, bench and gatesim checks of ``tuxford_sru_1_1`` (runs 08 and 09)
   * - 12, spare flops. A plain spare flop fails the full-scan check, an unstitched scan flop the one-chain check, a stitched one with a tied clock the shift simulation; a frozen tree takes no new sink unnoticed.
     - high
     - Spare gates only, no spare flop; the release notes list what a change in metal alone therefore cannot do.
     - the floorplan and scan check of the patched layout in ``make patch`` (every flop but the synchronizer stages a scan flop, every scan flop in one chain); the own scan shift simulation of the patched netlist in ``make signoff``; the sign-off's frozen check with ``clock_tree`` kept
   * - 13, order of the patch. Repair after detailed routing and fill has no free site for hold buffers and leaves their nets open, against a hold margin of 7.3 ps.
     - high
     - The order of release 1.0's routed ECO stage: fillers out, incremental global route, the patch placed, setup repair on the new paths, hold repair over the whole design where it misses, legalization, the end of the incremental route, the touched nets routed, fill, supplies connected (``flow/eco_place.tcl``, ``flow/eco_route.tcl``).
     - the sign-off's slack, placement, routing, drc and lvs checks of ``tuxford_sru_1_1`` (hold +7.2 ps at FF in run 08)
   * - 14, drop. Tied spares add only leakage, so power finds nothing; clock buffers moved by a row changed the drop by 0.10 points in run 06, against a margin of 0.04 points.
     - medium
     - Spares stay out of the rows beside the register files and out of the south channel; the drop is run with the 1.1 workload's power on the placed patch, before its nets are routed.
     - the spare table's keep-out check and its damaged copy (``make signoff``); the pre-route drop in the run 08 record (2.96% on VDD); the sign-off's ir check of ``tuxford_sru_1_1``

The same review noted that the repository held only a 16-digit prefix of the SHA-256 of release 1.0's final DEF. The full value is in ``eco/start.mk``, and ``make start`` fails unless the rebuilt DEF matches it.

Release 1.2 review
------------------

The plan of release 1.2, the write master's recovery after a stray write response as a change in metal alone on the spare gates of release 1.1, was reviewed against the requirements, the plan and the built design of release 1.1 (the plan's design review, part Release 1.2). Its findings are numbered 15 to 19 there. The review also counted the gates of the change against two spare clusters that it placed at about (92, 53) and (112, 53) um. In this layout the write master's response and data pointers lie at about (181 to 191, 10 to 21) um, and the nearest cluster is cluster 3 at (192.0, 12.6) um, which holds the whole change (17 of its 22 gates, run 10).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15, stray rule. The data pointer steps when a last beat is presented, not when it is accepted, so an early response while that beat waits for ``wready`` counts as the burst's response, and the real one that follows is stray.
     - medium
     - The interface gives the rule with presented last beats (section Write responses). An early response while the last beat waits counts, as in 1.1; one before the last beat is presented is stray.
     - the errors run of the 1.2 bench: an early SLVERR with the second beat of a burst held back (stray, flagged, the burst still answered), and an early OKAY while the last beat waits (``desc_done`` before the beat is taken, the tile compared after it, the burst's own response flagged as stray); the unit bench of the write master and its mutants (``make check-units``)
   * - 16, strays during the drain. With both resets released together, late responses fall in the drain, which holds the error registers at 0; after a fabric reset alone the reset sets ``desc_error`` anyway, so a test in the first cycle after reset passes whatever the stray does.
     - medium
     - A stray taken while the fabric side drains is dropped without an error and moves no pointer; from the cycle after the ready report it is flagged.
     - the reset_fabric run (a clear-error packet taken first, then a stray OKAY in the first cycle after the ready report, flagged at the exact core edge, then a window); the reset_both run (two late responses in the drain after each of six resets of both domains, no hang and ``desc_error`` 0 for 40 cycles); the errors run (a stray in the first cycle after the ready report of a core reset, SLVERR and OKAY in turn)
   * - 17, upper masks. The router moves neighbouring wires and clock trunks whatever FIXED says, so M5 could change with the sign-off still passing.
     - medium
     - The touched nets are routed on M2 to M4 in a scratch layout with every other net held as special wiring, and spliced into the DEF (``flow/metal_route.tcl``, ``scripts/def_hold.py``, ``scripts/def_splice.py``); [frozen] holds M5 to M7 and V4 to V6 with ``layers``; ``scripts/mask_layers.py`` lists the GDS layers that differ.
     - the sign-off's frozen check of ``tuxford_sru_1_2``; the splice's own checks in ``make metal``; the mask layer list in the run 10 record (M1 to M4 and V1 to V3 changed, M5 to M7 and V4 to V6 not)
   * - 18, except list. Used spares are not moved, resized or removed, so an except entry for them matches nothing and fails the frozen check.
     - low
     - Only the registers whose next state changes (response pointer, done toggle, the error toggle and its pending and quiet registers) stand under except, with their reason.
     - the sign-off's frozen check of ``tuxford_sru_1_2`` (cells added, removed, resized and moved all 0)
   * - 19, start hash. Only a 16-digit prefix of the 1.1 final DEF's SHA-256 was recorded.
     - low
     - Run 09's clean rebuild matched the prefix, and its full hash is committed in ``eco/1_2/start.mk``. ``make start-1.2`` fails unless the rebuilt 1.1 DEF matches it.
     - ``make start-1.2`` in ``make signoff``

Release 2.0 review
------------------

The plan of release 2.0, the 1,188 MHz grade of release 1.2's function on a new layout in the same outline and pins, with the bench of release 1.2 locked, was reviewed against the requirements, the plan, the locked limits and bench, and the built design of release 1.2 (the plan's design review, part Release 2.0). Its findings are numbered 20 to 26 there.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20, reset-to-handshake bound. One core period from ``fabric_rst_n`` to the AXI handshakes leaves about 92 ps inside the block against the 161 ps that the path takes, and no register may be added on it.
     - high
     - The constraints bound each reset input by the period of the domain that it enters: 1.25 ns into ``fabric_clk`` and 0.8417 ns into ``core_clk`` (``constraints/common.sdc``). The timing study treats the reset-to-handshake paths as a class of their own.
     - the sign-off's sdc, constrained and slack checks of ``tuxford_sru_1188``; the class table and reset paths of the timing study (run 12)
   * - 21, port-visible control latencies. A stage on the paths behind ``desc_error``, ``desc_ready`` or the read FIFO's pointers fails the locked bench, which checks them to the cycle.
     - medium
     - Stages go only into the datapath: the FFT twiddle multipliers, the cross-power unit and the tile word in front of the candidate test and fusion. No control path to a port changes.
     - the bench runs errors, reset_core, reset_fabric, reset_both and latency at 0.8417 ns, on the RTL and on the netlists (sign-off bench and gatesim checks)
   * - 22, supply pins. A grid fix with new straps to the die edge adds supply pins to the abstract.
     - medium
     - The grid is redesigned inside the block: interior M6 straps halfway between the fed ones stop at the core edge, and the clock buffers and gates stand beside an M5 strap of their row. The feed points stay those of release 1.2.
     - the views comparison with release 1.2's abstract (``make views-compare``, pins and supply pins, and its damaged test); the sign-off ir check of ``tuxford_sru_1188``
   * - 23, macro power. The macros' Liberty power rises with the clock as well as the logic's.
     - medium
     - Each placed candidate's drop is computed at the 0.8417 ns power, with each macro's Liberty power and its allowance (``flow/ir_map.tcl``).
     - the grid candidates of run 13; the sign-off ir check of ``tuxford_sru_1188``
   * - 24, latency bound. The bound of about 60 cycles applies to the pipeline's core latency, not to the padded ``FFT_LATENCY``, and the rate has no margin.
     - low
     - The specification derives the bound (section Rate) and elaboration stops if the core latency breaks it.
     - the bench's workload and latency runs at 0.8417 ns (``FIGURE window_cycles``); the FFT unit bench
   * - 25, older releases. Once ``main`` holds the folded patch, its copy targets apply the patches a second time.
     - medium
     - Releases 1.0, 1.1 and 1.2 are rebuilt from their release commits in worktrees under the build folder and checked by the full SHA-256 of their final DEF (``release.mk``); the copy and patch targets are gone.
     - ``make signoff RELEASE=1.2`` from the release checkout, with its DEF hash
   * - 26, read latency. At 1,778 ns a window, the read latency that keeps the rate falls to about 0.85 us.
     - low
     - The interface and the integration notes give the new figure.
     - the bench's latency run at 0.8417 ns (600 ns of read latency, 2,112 cycles a window); run 28's latency runs of ``make bench-latency``: 2,112 cycles at 850 ns, 2,239 cycles at 935 ns

Release 2.1 review
------------------

The plan of release 2.1, release 2.0's function, period, outline and pins at no more than 86.0 mW at the workload, was reviewed against the requirements, the plan, the locked limits, the sign-off's description of power and the built design of release 2.0 (the plan's design review, part Release 2.1). Its findings are numbered 27 to 31 there.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27, gate at the pin. A clock gate beside the macro that drives the 25 fF clock pin itself gives 114 to 268 ps of slew at SS against the 60 ps limit, and a tree of one sink gets no buffer.
     - high
     - Each gate drives release 2.0's ``BUFx12f`` at the pin (``macro_clock_buffer*``), which stays where release 2.0 puts it, and the gate stands beside it (``flow/clock_tree.tcl``). The gate is an ``ICGx1`` in front of the buffer.
     - the own clock slew check at every corner in both modes of the 2.1 layout (``make clock-slew``); the sign-off's clocks check of ``tuxford_sru_2_1``
   * - 28, gated macro clocks unbalanced. The clock preparation finds macro clock pins only on a clock port's net, so behind a gate the pin is neither held back nor hung again, and the macro is clocked about 60 ps late at FF.
     - medium
     - The preparation finds each macro clock pin through its gate and holds the gate back; the tree step hangs the gate two levels above the nearest register leaf and raises it a level while the pin's clock arrives 10 ps or more after the mean register arrival at SS. The tree stage writes each macro clock's arrival, skew and the hold at its inputs (``4_1_macro_clocks.rpt``).
     - the tree-stage record of run 18 (macro clock arrivals, hold at the macro inputs, and the 876 cells that hold repair added when the gates hung two levels above the leaf); the sign-off's slack and clocks checks of run 19, port skew among them
   * - 29, threshold classes. A move to RVT fails as the flow stands: the cell views hold only the L and SL classes, and the proof loads only those libraries.
     - low
     - No class move is made: the power study finds the standard cells' leakage at 0.1% of the power, and moving every SLVT cell to LVT would save 0.022 mW. The class list, the cell views and the proof's libraries stay LVT and SLVT.
     - the power study (run 17, leakage by threshold class); the equivalence of the 2.1 netlist
   * - 30, gate placement rule. Run 13's rule moves every clock gate more than 2.7 um from an M5 strap onto the strap, which conflicts with a gate beside the pin.
     - low
     - The buffer keeps release 2.0's place beside the nearest ground strap that crosses its row outside the macro and halo, and the gate is placed on the same strap one row away, so run 13's rule leaves both where they stand.
     - the sign-off ir check of ``tuxford_sru_2_1`` (run 19); the layout picture, which rings each gate with its buffer
   * - 31, late launch. A gate on a tile read register delays the launch of the fusion's slot-select path, which failed by 47.4 ps at synthesis in run 12.
     - low
     - The tile RAMs' read registers are gated by the access of the cycle before, as the other RAMs' are, and the tree step hangs their gates early: it raises each gate listed in ``EARLY_CLOCK_GATES`` while its registers are clocked 10 ps or more after the mean register arrival at SS. A data enable on the free clock was tried first and dropped, because its hold multiplexers pulled the registers away from their macros and global route overflowed (run 18, layout C).
     - the tree-stage record of run 18 (the tile RAMs' read register gates within 2.4 ps of the register mean); the worst setup paths by class of run 19, where the worst path that a tile read register launches into the fusion meets with +69.0 ps

Release 3.0 review
------------------

The plan of release 3.0, the 2160p30 derivative with two pipelines at 1,039.5 MHz, one window every 4,224 cycles with release 2.1's results bit for bit in an outline of its own, was reviewed against the requirements, the plan, the earlier findings, the locked limits and the built design of release 2.1 (the plan's design review, part Release 3.0). Its findings are numbered 32 to 36 there. The review found no fault that gives wrong results in the plan as written. It recomputed the rate (246,094 windows/s against 244,800), the spectrum RAM's port timing, the inverse pipeline's input phase, the macro area and the outline, and found them right. Each entry names the test or run that covers its finding.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32, CI time. Release 2.1's landing checks took 16.1 and 14.7 minutes (run 20). Running the bench, mutants, coverage, placement, floorplan check, equivalence and early check once for each configuration, with the derivative's workload at about 91,600 core cycles (7,100 + 20 x 4,224) against about 47,000, comes to about 25 minutes against the aim of 20.
     - medium
     - CI runs the derivative's whole set. For the three-pipeline configuration it runs the lock, design and bench checks, the proof that main's three-pipeline RTL equals release 2.1's, and the early check on its synthesized netlist. Its mutants, coverage and placement run in ``make signoff``.
     - the CI record of the landing: ``.ci/run`` in a fresh clone with an empty HOME took 14.7 minutes on commit f7ad033, 18.8 minutes on commit 6585324 with the bench's window monitors, and 19.5 minutes on commit 4ae9144 (run 31); the derivative's whole sign-off and own checks (run 23) and release 2.1's sign-off from its commit (run 24). ``make signoff`` of both levels in one call ran in run 27
   * - 33, south channel. The column of a transpose RAM (84 um), a tile RAM (42 um) and three 2 um halos takes 132 um of a core about 137 um high. Release 2.1's tile-row rule would leave the south channel 5 or 6 rows (1.5 to 1.8 um) against 12 (3.47 um), and that channel carries the outer slots' read data and the read nets of tile RAMs 2 and 3 with the fusion's nets, where release 2.1's one overflowing gcell edge and every overflow of run 18 lay.
     - medium
     - The specification derives the column with its halos (section Two-pipeline derivative, Outline of the derivative). The tile RAMs' lower edge stays at release 2.1's 7.63 um above the die's south edge, by lifting the tile row or by 1 um halos above and below the macros, whose pins are on their side edges, and the middle channel takes what is left.
     - run 22: global route of both columns over three placements each, 1 um halos overflowing the south channel in two and 2 um halos in none, so the tile row is lifted with 2 um halos; the floorplan check of ``tuxford_sru_2160p30`` in the landing checks, with its damaged copy failing. Neither run 23's global route nor run 25's has overflow in the south channel
   * - 34, spacing counter. The sequencer's ``since_start`` is 12 bits and its threshold ``12'(WINDOW_PERIOD - 20)``, so a window period of 4,224 gives 108 without an error. The next window is requested at S + 109, pipeline 0 sees its first sample at S + 1,056 while pass A runs to S + 2,111, and pass A's column pass is lost. With the period left at 2,112, the next window starts into pass B.
     - medium
     - Two constants, ``PASS_PERIOD`` = 2,112 and ``WINDOW_PERIOD`` = ``WINDOW_PASSES * PASS_PERIOD``, with counters wide enough for each and an elaboration check that each threshold fits its counter. The FFT pipeline's unit bench keeps its passes back to back at 2,112 (specification, section Two-pipeline derivative, Pipeline count).
     - the unit benches of the window sequencer (first passes exactly 4,224 cycles apart when windows wait, the second pass exactly 2,112 cycles after the first, resets between the passes; four damaged copies fail) and of the FFT pipeline (passes back to back at 2,112) at both pipeline counts, in the landing checks; the bench's workload run at 4,224 cycles a window (run 23). The model's check ``two_pipeline_schedule`` holds the schedule's cycles and fails on a next window at S + 1,056.
   * - 35, spectrum RAM take rule. Reading the spectrum RAM once every four cycles, from S + 3,246 to S + 4,266, takes lanes 1 to 3 of each word 3, 4 and 5 cycles after the access, 768 times a window, against the rule of the gated RAMs that a unit takes a read result in the cycle after its access and no later, which the unit benches' read-access check enforces.
     - low
     - The spectrum RAM is read every cycle during pass B (S + 3,246 to S + 4,269), as a column pass reads its transpose RAM, and each sample takes its lane from the word of its own access. The next window's writes still start after the last read (specification, section Two-pipeline derivative, Spectrum RAM).
     - the spectrum buffer's unit bench in the landing checks: the read-access check, lockstep of both spectra, each read from its own window's word, no read before its write and no read with a write, and resets in pass A, between the passes and in pass B; ten damaged copies fail, lanes taken from one access per word among them, and of 100 mutants 93 are killed and 7 proved without effect. The model's checks ``two_pipeline_schedule`` (every read after its word's write, no cycle with a read and a write) and ``spectrum_ram_layout`` hold the access cycles and the word layout.
   * - 36, spectrum RAM pin edge. A macro has one pin edge (west in R0, east in MY), but the plan put pipeline 0's output west of the spectrum RAM and the cross-power unit east of it, with the pins facing both. Either way the B stream (26 nets) and one 96-bit bus cross the macro and its halos, about 122 nets over about 20.7 um on M5 and M6.
     - low
     - The spectrum RAM stands in R0 with its pins toward pipeline 0, so its write and read buses stay on pipeline 0's side. The plan also put the cross-power unit on that side, but with pipeline 0 and the spectrum unit in that column it would fill about 90% of its rows, so the unit is left to global placement, which places it partly west of transpose RAM 0 and partly east of the spectrum RAM (specification, section Two-pipeline derivative, Outline of the derivative).
     - run 23: global route has no overflow near the spectrum RAM. Run 25: the closed layout has no overflow on any layer, while the layouts that held the cross-power unit, the fusion or the candidate test in columns of their own overflowed on M6 over tile RAM 2, the spectrum RAM or transpose RAM 1

Review of the first pass
~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass of release 3.0 (run 23) passed 28 checks of the sign-off, with the record failed for want of the derivative's row. The review of that pass found the items numbered 37 to 44. Runs 25 and 26 closed the layout and signed it off in the working build, and the release run from a clean clone (run 27) follows.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37, outline not locked. The derivative's locked limits had no goal on ``die_area_um2``, so a layout in another outline could pass the sign-off, and the record waited for the outline to be locked.
     - medium
     - The locked limits ``signoff/tuxford_sru_2160p30.limits.toml`` hold the frozen outline as the goal on ``die_area_um2``, 27,908.0 to 27,909.5 um2 (the die is 27,908.7 um2).
     - ``signoff lock`` passes on the copied limits; the goals check of run 26 passes with ``die_area_um2`` at 27,909; the own targets check with the frozen outline, which fails on its damaged copy
   * - 38, global-route overflow at transpose RAM 0's pin edge. Run 23's global route ended with 5 gcell edges one track over their adjusted capacity on M6. Pipeline 0 stood in three columns, its first stage and its RAM wrapper's read registers west of transpose RAM 0, whose pins face east, so the RAM's read and write data crossed the macro on M6, the only layer that runs east and west above it.
     - medium
     - A placement region holds pipeline 0, the spectrum buffer and the spectrum RAM's wrapper in the column between transpose RAM 0 and the spectrum RAM, whose pins both face it. The clock-tree step releases the column, because the tree's buffers and the later repairs join no group (specification, section Two-pipeline derivative, Outline of the derivative).
     - run 25: global route of the chosen layout ends with no overflow on any layer, and the run's table compares it with layouts a to h; the sign-off of that layout (run 26)
   * - 39, dropped via stacks. Transpose RAM 0's grid halo began inside the VSS M5 strap at x 40.140 um, and the grid generator dropped that strap's V2 to V4 via stacks on 158 rails west of the macro, with a warning for 56 of them. The grid's connectivity check passed, because those rails are fed from the next straps.
     - medium
     - The macro placement steps a macro east until no M5 strap pair straddles an edge of its grid halo. Transpose RAM 0 moves 0.362 um east, and release 2.1's grid DEF is unchanged, byte for byte. The grid step reports the via stacks of each strap.
     - run 25: 11,745 crossings of the M5 supply straps with a followpin rail of their net, each with its via stack; the floorplan check, which fails on any crossing without a stack, on the placed layout in the landing checks and on the final layout in the derivative's own checks, each with a damaged copy that has the vias of one VDD strap stripped and must fail
   * - 40, no SIGNOFF PASS. The derivative's sign-off could not pass while its record had no row, and that row was held back until the outline was locked and the layout closed.
     - high
     - Run 25's layout is signed off in the working build, and the sign-off with ``--record`` on the same layout writes the derivative's first row of ``runs/signoff.csv``.
     - run 26: 28 checks passed with only the record open, then the run with ``--record`` ended in SIGNOFF PASS (28 passed); run 27 from a clean clone of commit 4bed9fd: SIGNOFF PASS with the record compared (29 passed), with ``--record`` (28 passed) and with ``--release`` (29 passed, nothing open)
   * - 41, resets between passes and partial spectrum overwrite. The bench resets the block between a window's two passes but does not check where those resets fall. A spectrum partly overwritten by an extra pass is not seen while the chosen vectors stay right: with the sequencer's pending second pass kept through a reset, the window after the reset had a correct tile, and only its late ``desc_done`` showed the fault (testbench document, section Listed misses).
     - medium
     - The sign-off's bench may not look inside the block, so two monitors are bound into the bench in a build of its own. The pass monitor reports where each reset between passes fell, counted from the starts of pass A and pass B of the window under check, and fails a reset outside its stage, a pass B without its pass A and passes closer than 2,112 cycles. The spectrum RAM monitor takes each spectrum's pass from the window function and fails a write from pass B, a word written again before its read-back, a read that finds another window's word and a word never read back.
     - ``make check-bench-reset`` in the landing checks (the twelve runs with both monitors, 12 of 12 resets between passes in their stage); ``make check-bench-reset-test`` fails a bench copy that moves a reset and a sequencer copy that keeps its pending pass B through a reset, and ``make check-spectrum-ram-test`` fails a spectrum buffer copy that writes and reads neighbouring words, whose tiles all stay right. Neither the sign-off's runs nor the gate-level runs carry the monitors
   * - 42, current-word register in two-pipeline coverage. With two pipelines the window function never loads its current-word register ``cur_hold``, so coverage reports the load (two lines) as uncovered, and the register would cost area and power in the derivative.
     - low
     - No RTL change: synthesis already removes the current stream's 118 register bits and its clock gate from the derivative's netlist, so no generate block is added and the RTL stays as frozen (specification, section Two-pipeline derivative, Size of the derivative). The two lines stay uncovered.
     - the derivative's register list of run 21's synthesis; the coverage of run 26, 99.9% of lines (1,399 of 1,401), where these two lines are the only ones missed
   * - 43, hand-off views and integration notes. The derivative had no views, view checks or integration notes of its own, and release 2.1's views, written at 0.8417 ns in another outline, do not fit it.
     - medium
     - ``make LEVEL=2160p30 views`` writes the views from the derivative's layout at 0.962 ns into ``build/2160p30/views/``. The view checks also hold the constraints' core period to the level's and each model's minimum period to its clock's. The integration notes have a section Release 3.0.2, with tables generated from the final DEF into ``doc/generated/2160p30/``.
     - ``make LEVEL=2160p30 views check-views check-views-test`` on run 25's layout (every check passed and each failed on its damaged copy); ``make LEVEL=2160p30 integration-tables-current``, which fails when the tables are not those of the final DEF, among the level's checks in ``make signoff``
   * - 44, release from a clean checkout. Release 3.0 has no release commit, and ``release.mk`` has no SHA-256 of its final DEF, so ``make signoff RELEASE=3.0`` stops with a message and the derivative has not been built from a clean clone.
     - high
     - The release run from a clean clone runs ``make signoff`` of both levels, then ``--record`` and ``--release``, and ``make signoff RELEASE=2.1``. After the release commit, ``release.mk`` takes its commit and DEF SHA-256, and ``make signoff RELEASE=3.0`` rebuilds and signs it off.
     - run 27: from a clean clone of commit 4bed9fd, ``make signoff`` of both levels (SIGNOFF PASS for each, unit mutants included), ``--record``, ``--release`` and ``make signoff RELEASE=2.1``, each passing, with the final DEFs of the working build byte for byte; ``release.mk`` holds the release commit and the SHA-256 of its final DEF, and ``make signoff RELEASE=3.0`` then rebuilt the same DEF from that commit and ended in SIGNOFF PASS

Review of the hand-off check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 2.1 and 3.0 passed their view checks, which hold each view against the block's own layout, but no view had been used as the SoC's chip integration uses it. The plan of the hand-off check at a top level (specification, section Hand-off check at a top level) was reviewed against the views and the integration notes, and the review found the items numbered 45 to 49. The trial of runs 29 and 30 and the views-only releases 2.1.1 and 3.0.1 follow from them.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45, port delays from the wrong time. The block's budgets count from the mean clock arrival at its registers (``-reference_pin``), while the model's arcs count from its clock pin with the tree inside. With ideal top clocks at the pins and 430, 500 and 0 ps as port delays, each input's hold in the top reads the block's own less 140.2 ps (``core_clk``) or 93.1 ps (``fabric_clk``) at FF in release 3.0, so ``desc_data`` at +9.6 ps in the block reads about -100 ps, and input setup reads about 229 ps (core) or 159 ps (fabric) better than the budget at SS, so a setup arc that much too small goes unseen. The shift model could not pass the view check, because the check took its held pins from the functional constraints and the resets have no arcs in shift.
     - high
     - The top's clocks carry a source latency equal to the block's clock arrival at each corner, read from a table that is generated from the views and checked against them (integration notes, section Timing model). Every port's slack in the top must equal the block's own flat slack within the view check's 2 ps optimistic and 20 ps pessimistic. The shift models have their own list of held pins.
     - the trial's timing part in ``make trial``, at SS and FF in both modes on both products (run 30): setup of every port and hold of all but 3 to 10 inputs agree within the tolerance, and the hold of those inputs, whose long port wires the models count twice, reads up to 6.0 ps optimistic and stays open; ``make trial-test``, where a setup arc cut by 30 ps and a top clock without its arrival each fail; the view check, which now drives every data input with the budgets' ``BUFx4_ASAP7_75t_L`` and fails on the same inputs
   * - 46, merged DRC of its own. Every V6 under a wider M7 marks a rule that the sign-off counts as stock for the block, so a correct top with 318 supply landings (332 in release 2.1) has at least that many more markers than the block alone, and a rule of no more markers fails on a clean top. The sign-off also draws each black box as its pins only and skips the stock rules, which a script of the project's own would have to copy. A merged DRC and a Boolean short test with the project's own scripts would be a home-made DRC and LVS.
     - high
     - The trial runs no DRC or LVS of its own. Those are the sign-off command's checks, and the abstract's faithfulness to the layout is held by the view checks.
     - the trial's scripts, which count routes, supply landings and slack only; the view checks of both products in ``make signoff``
   * - 47, opens unseen. The router follows the abstract, and neither DRC nor an overlap test sees a wire that ends where the block has no metal. A supply strap end inside the M7 obstruction strip that the top's ring stops short of leaves a feed point open, while the rail stays whole through the block's grid.
     - high
     - Pin shapes are held to the layout by the view checks. The trial builds the top's ring and its stubs from the integration notes' strap tables and counts every supply pin shape of the abstract that top metal of its own net touches.
     - the trial's supply count in runs 29 and 30, 318 of 318 (release 3.0) and 332 of 332 (release 2.1); in ``make trial-test`` a VDD pin moved 0.576 um off its strap end fails with 317 of 318 and 331 of 332
   * - 48, crossing check that cannot fail, and a lost track. A rule that crossing nets over the block lie on M7 in a band only repeats what the abstract forces, and with one band obstructed its 75 nets route round the block through the margin, so the obstructed case passes. The abstract's M7 obstruction also reached every band edge (4.800 to 14.400 um in release 2.1), so the tracks nearest each band edge were unusable, although the block's own M7 shapes keep 0.112 um between their centres and a band edge.
     - medium
     - Each band's count of nets that run over the block as one straight M7 segment from its north to its south edge must equal the band's top tracks. The views pull the M7 obstruction back from each band edge to the block's outermost M7 shape, and the view check holds both conditions. Both products get a views-only release.
     - run 29, where the released abstracts fail with 1,004 of 1,050 and 1,036 of 1,078 straight crossings and M7 overflow; run 30, where the fixed abstracts carry 1,050 of 1,050 and 1,078 of 1,078 with no overflow and no violation; the view check of the obstruction, which fails on a strip shortened by 0.032 um and on one widened back to the band edge; the views-only releases 2.1.1 and 3.0.1
   * - 49, damaged cases that fail nothing. The abstract has one M7 obstruction strip per gap between bands, so removing one strap's obstruction gives no top net a reason to use it, and a model with one clock pin's arcs removed leaves no endpoint rather than an unclocked path.
     - medium
     - The damaged cases are an obstructed band, a supply pin moved off its strap end, a setup arc cut by 30 ps and a top clock without its latency. The view checks keep their own test for dropped arcs.
     - ``make trial-test`` of both levels in ``make signoff``: the obstructed band counts 0 of 75 clean straight crossings, with 54 of its nets routed round the block and the rest across the obstruction with violations, the moved supply pin leaves one pin unjoined, the short setup arc and the clock without its arrival fail the slack comparison at that port's setup and at the inputs' hold

Reset crossings of releases 2.1.1 and 3.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults were found in releases 2.1.1 and 3.0.1, which share the RTL and the constraints. Releases 2.1.2 and 3.0.2 mend them with a new layout of each product (run 32).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 50, error flag set by a core reset. The core reset synchronizer's output cleared the synchronizer of the fabric's running state between clock edges, a cycle before the descriptor unit entered its reset from the registered copy. The unit took the fall as a fabric reset, so ``desc_error`` was 1 for one cycle after every core reset alone.
     - high
     - The synchronizers of the other domain's running and ready reports are cleared by the synchronizer output and its registered copy together, so from the edge at which the logic's reset rises, and are released with the synchronizer output. ``window_reset`` and ``link_reset`` then change only at clock edges (specification, section Clocks, resets and modes).
     - the bench's check of ``desc_error`` through core resets alone (testbench document), which fails on the RTL of releases 2.1.1 and 3.0.1
   * - 51, read FIFO full for one cycle in a core reset. The write reset cleared the read pointer's synchronizer at once and the write pointer at the next edge, so with the write pointer at 64 modulo 128 the FIFO read as full and ``axi_rd_rready`` fell for a cycle while bursts were outstanding. A request crossing had the same gap, in which its source could overwrite a held payload that the destination was still taking.
     - high
     - A FIFO reads as not full on its write side and empty on its read side while the reset of that side is asserted, and a request crossing neither sends nor takes a request while its own side's reset is asserted.
     - the bench's sweep of core resets over the count of words written into the read FIFO (testbench document), which fails on the RTL of releases 2.1.1 and 3.0.1
   * - 52, Gray pointer skew bound by the fabric period. The paths from ``core_clk`` into ``fabric_clk`` were bounded by 1,250 ps, longer than the 841.7 ps and 962 ps between two changes of a pointer launched on ``core_clk``, so a layout could let the fabric side take a pointer value that was never written.
     - medium
     - The crossings between the clocks are bounded in both directions by the shorter period, that of ``core_clk``. The reset inputs keep the period of the domain that they enter.
     - the sign-off's sdc, constrained and slack checks of both levels; ``make crossing-slack``, whose worst crossing in run 32 has 632.7 ps of slack at SS against 841.7 ps (release 2.1.2) and 625.7 ps against 962 ps (release 3.0.2)
