Run 07: release 1.0 from a clean checkout
=========================================

Run 07 is the closing run of the frozen design and the build of release 1.0. It was made from a clean clone of commit 75a1771 with an empty build folder, with the floorplan of trial E of run 06, the RTL of run 05 and the bench that closes the three open bench items. ``make signoff`` rebuilt the platform, synthesis, the layout with its ECO and the hand-off views, and then ran the whole sign-off, the project's own checks and the view checks. The sign-off refuses to record figures in a release run, so the sign-off was made twice on the same build: first with ``--record``, which wrote ``runs/signoff.csv``, and then through ``make signoff SIGNOFF_FLAGS=--release``. Both ended in SIGNOFF PASS::

    SIGNOFF PASS tuxford_sru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tuxford_sru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run compared its figures with the record of the first run (``record``, 17 of 17), and applied the release bars with nothing open. The lock check had nothing to compare in the clone, which has no copy of the locked files beside it. The final layout is the same, byte for byte, as that of trial E, which was laid out in another folder with the same scripts and thread count.

The release run was repeated from a clean clone of commit f583a30, which adds the recorded figures, this record and the documents to 75a1771 and changes no file that the build reads. Its final DEF has the same SHA-256 as that of the first build (504ced273f441ee6...), and its sign-off with ``--release`` compared the figures with the committed record and ended in SIGNOFF PASS with 28 checks passed. The own checks and the view checks passed again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 07
   * - setup slack, func SS (``core_clk``, ``fabric_clk``)
     - +50.5, +301.0 ps
     - +36.1, +379.9 ps
   * - hold slack, FF (``core_clk``, ``fabric_clk``)
     - +9.6, +9.4 ps
     - +7.3, +10.1 ps
   * - shift mode, setup at SS and hold at FF
     - +731.5, +9.4 ps
     - +784.6, +7.3 ps
   * - clock skew, port skew
     - 25, 11 ps
     - 27, 11 ps
   * - IR drop VDD, VSS
     - 2.44%, 2.64%
     - 2.96%, 2.93%
   * - global-route overflow, router DRC
     - 1 edge, 0
     - 0, 0
   * - power at the workload (macros)
     - 88.1 mW (63.8)
     - 88.0 mW (63.8)
   * - cells synthesized, placed; cell area
     - 46,923, 53,179; 8,550 um2
     - 46,923, 53,174; 8,543 um2
   * - SLVT share of logic cells
     - 0.85%
     - 2.28%
   * - coverage of lines, branches
     - 100%, 98.3%
     - 100%, 98.5%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 19 of 20

The worst setup paths moved from the cross-power product to the first forward stage of FFT pipeline 0, whose multiplier is fed by the twiddle index. They are set by the depth of the multiplier's adder tree. The worst hold paths are the tile write data into tile RAMs 0 and 1, which the hold margin of the flow holds at 7 to 9 ps.

Timing excerpt
--------------

From the sign-off reports of the release run (``python3 scripts/timing_summary.py build/signoff/tuxford_sru --paths 3``, with the global-route log of the layout)::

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

Sign-off of the release run
---------------------------

::

    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 79 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 289 s
    PASS  slack        48 of 48 items passed, 297 s
    PASS  corners      14 of 14 items passed, 299 s
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  crossings    9 of 9 items passed, 431 s
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  exceptions   3 of 3 items passed, 922 s
    PASS  constrained  19 of 19 items passed, 922 s
    PASS  clocks       16 of 16 items passed, 922 s
    PASS  sdc          23 of 23 items passed, 923 s
    PASS  bench        16 of 16 items passed, 926 s
    PASS  coverage     3 of 3 items passed, 1085 s
    PASS  routing      6 of 6 items passed, 1217 s
    PASS  macros       15 of 15 items passed, 1308 s
    PASS  power        4 of 4 items passed, 1515 s
    PASS  rtl          7 of 7 items passed, 1556 s
    PASS  drc          3 of 3 items passed, 1644 s
    PASS  gatesim      24 of 24 items passed, 1651 s
    PASS  ir           2 of 2 items passed, 1710 s
    PASS  mutants      2 of 2 items passed, 1796 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tuxford_sru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL: M8 (layer 80): 1 shapes, tuxford_sru at 10.000 72.630
    FAIL: V7 (layer 75): 1 shapes, tuxford_sru at 20.000 72.630
    FAIL: no M7 shape inside the 15 reserved bands (1 bands hit)
    FAIL: SLVT 18531 of 53174 logic cells, 34.85% (at most 28%)
    FAIL: die 209.521 x 145.260 um (30435.0 um2, width 1.4424 times the height), frozen outline 203.418 
    FAIL: rtl
    FAIL: 348 signal pins and supply pins {'VDD': 166, 'VSS': 166} match the DEF in direction, use, laye
    FAIL: 239 M7 shapes, none in the 15 reserved bands, but OBS at x 15.0
    FAIL: tuxford_sru_SS.lib: setup against a clock on 155 inputs, hold on 154, missing on desc_valid
    FAIL: tuxford_sru_func.sdc: 1072 commands, all plain SDC, also source
    FAIL: tuxford_sru_func.sdc: no variable or outside file, has constraints/common.sdc

Own checks and view checks
--------------------------

The project's own checks passed on the same layout, and each failed on its damaged input: no shape on M8, M9 or their vias and none in the reserved M7 bands; SLVT 2.28% of logic cells; die 203.418 x 145.260 um, the frozen outline, at 52.00% starting utilization of this netlist; all 16 chains (11,401 flops) shifted correctly; no unknown control output in the four-state simulation of the RTL and of the netlist; at most 48.2 ps of slew at any clock-tree pin (limit 60 ps), at every corner in both modes.

``make views`` wrote the six views, and every view check passed: the abstract equals the final DEF in size, pins and supply pins and has nothing on M8, M9 or in a band; each timing model has the arcs of every port; both constraint files stand alone; and at SS and FF the models' setup, hold and clock-to-output of 36 ports on every interface lie within 12.4 ps (SS) and 7.4 ps (FF) of flat timing of the final netlist with its SPEF, all on the safe side (the check allows 2 ps optimistic and 20 ps pessimistic). The integration notes' layout tables equal those generated from this layout. Each view check and the table generator failed on their damaged copies.

What was not checked
--------------------

The sign-off's notes name what its checks leave out. Equivalence and gate-level simulation compare with ``scan_en`` and ``test_mode`` at 0. The RTL comparison rests on 20,000 random cycles for 72 of its 35,667 compare points, all in the multipliers of FFT pipeline 0, and is a proof for the rest. The DRC deck ran on 63 of the die's 315 windows and leaves out 14 rules that stock blocks break too. ASAP7 has no LVS deck, so the metal was traced to the cells' pins and no device was extracted. The SRAMs are black boxes with typical views, so every figure that touches them is an estimate. The power is taken from a run without cell delays, so glitch power is left out. The reset copies' crossing of scheme other is listed and not verified. The IR margin is thin (0.3 mV on VDD), as run 06 explains.
