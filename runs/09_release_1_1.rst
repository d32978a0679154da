Run 09: release 1.1 from a clean checkout
=========================================

Run 09 builds and releases release 1.1. It was made from a clean clone of commit 3c00a19, with the full history that ``make start`` needs, and an empty build folder, on 8 threads. Three whole sign-off runs were made on the same build, one after the other, each through ``make signoff``, which also runs the project's own checks, the view checks, the integration tables and the spare table with their damaged inputs:

1. ``make signoff``, which built everything first;
2. ``make signoff SIGNOFF_FLAGS=--record``;
3. ``make signoff SIGNOFF_FLAGS=--release``.

::

    SIGNOFF PASS tuxford_sru_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tuxford_sru_1_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tuxford_sru_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The first run compared its figures with those that run 08 recorded (``record``, 17 of 17). The second wrote its figures into ``runs/signoff.csv``; they were the same as run 08's, so the file did not change. The third applied the release bars (the report marks it a release, with no check left unrun) and compared its figures with that record (17 of 17). The lock check had nothing to compare in the clone, which has no copy of the locked files beside it. Every ``make signoff`` exited 0: the own checks, the view checks, the integration tables and the spare table passed in each, and each failed on its damaged input.

Build
-----

``make start`` rebuilt release 1.0 from commit 75a1771 in ``build/release-1.0/``, and its final DEF matched the SHA-256 committed in ``eco/start.mk``::

    build/release-1.0/tree/build/layout/final.def: OK

The patch stage then ran as in run 08: the synthesis of 1.1 (46,715 cells), the comparison of the two syntheses (the eight bits of ``u_peak_refine.result[7]``), the proof of the patched netlist, the placement and routing of the patch and the spares, the final report and GDS, and the views. The final DEF of the patch has the same SHA-256 as that of run 08 (27e5bdb9151f1efb...), so every layout figure of run 08 holds for release 1.1. The GDS files differ in their bytes, since a GDS carries the time at which it was written.

.. list-table:: Times of the first run, on 8 threads
   :header-rows: 1

   * - Step
     - Time
   * - release 1.0 rebuilt from its commit (``make start``)
     - 5 min
   * - synthesis of 1.1, comparison and proof
     - 1 min
   * - patch placement, routing, final report and GDS
     - 2 min
   * - views
     - 1 min
   * - sign-off
     - 32 min
   * - own checks, view checks, tables
     - 5 min
   * - whole ``make signoff``
     - 45 min

The second and third runs took 34 and 31 minutes, since nothing had to be built again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (release 1.0)
     - Run 09 (release 1.1)
   * - setup slack, func SS (``core_clk``, ``fabric_clk``)
     - +36.1, +379.9 ps
     - +35.9, +379.7 ps
   * - hold slack, FF (``core_clk``, ``fabric_clk``)
     - +7.3, +10.1 ps
     - +7.2, +10.1 ps
   * - shift mode, setup at SS and hold at FF
     - +784.6, +7.3 ps
     - +784.6, +7.2 ps
   * - clock skew, port skew
     - 27, 11 ps
     - 27, 11 ps
   * - IR drop VDD, VSS
     - 2.96%, 2.93%
     - 2.96%, 2.93%
   * - power at the workload
     - 88.0 mW
     - 88.0 mW
   * - window rate (bench)
     - 2,111 cycles
     - 2,112 cycles
   * - cells synthesized, placed; cell area
     - 46,923, 53,174; 8,543 um2
     - 46,715, 54,147; 8,633 um2
   * - SLVT share of logic cells
     - 2.28%
     - 2.23%
   * - clock-tree slew, worst
     - 48.2 ps
     - 48.2 ps
   * - coverage of lines, branches
     - 100%, 98.5%
     - 100%, 98.5%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - (none)
     - 1,145, 172, 0, 0; 605

Timing excerpt
--------------

From the sign-off reports of the release run (``python3 scripts/timing_summary.py build/signoff/tuxford_sru_1_1 --paths 3``)::

    func SS worst setup (ps, endpoint <- startpoint)
      by path group: asynchronous 618.4, core_clk 35.9, fabric_clk 379.7, path delay 50.8
         35.9  g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.u_multiplier.imag_imag_low[17]$_DFF_P_/D <- g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.twiddle_index[1]$_DFF_P_/QN
         35.9  g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.u_multiplier.imag_imag_low[18]$_DFF_P_/D <- g_pipeline[0].u_fft.g_stage[0].g_forward.u_stage.g_full.twiddle_index[1]$_DFF_P_/QN
         37.4  u_peak_refine.result[7][6]$_DFF_P_/D <- u_peak_refine.fit_slope[3]$_DFF_P_/QN
      core_clk: 10592 sinks, latency 211.7 to 238.6 ps, spread 26.9 ps
      fabric_clk: 924 sinks, latency 146.5 to 162.2 ps, spread 15.6 ps
    func FF worst hold (ps, endpoint <- startpoint)
      by path group: asynchronous 22.5, core_clk 7.2, fabric_clk 10.1
          7.2  g_slot[1].u_tile_ram.u_macro/wd_in[51] <- u_tile_fetch.write_data[51]$_DFFE_PP_/QN
          7.9  g_slot[1].u_tile_ram.u_macro/wd_in[42] <- u_tile_fetch.write_data[42]$_DFFE_PP_/QN
          8.4  g_slot[0].u_tile_ram.u_macro/wd_in[29] <- u_tile_fetch.write_data[29]$_DFFE_PP_/QN
      core_clk: 10592 sinks, latency 129.0 to 147.2 ps, spread 18.2 ps
      fabric_clk: 924 sinks, latency 82.1 to 95.2 ps, spread 13.1 ps
    shift SS worst setup (ps, endpoint <- startpoint)
      by path group: asynchronous 9603.2, core_clk 7609.4, fabric_clk 7629.7, path delay 784.6
        784.6  u_write_request.destination_payload[33]$_DFFE_PP_/D <- u_write_request.held_payload[33]$_DFFE_PP_/QN
    shift FF worst hold (ps, endpoint <- startpoint)
      by path group: asynchronous 33.6, core_clk 7.2, fabric_clk 10.1
          7.2  g_slot[1].u_tile_ram.u_macro/wd_in[51] <- u_tile_fetch.write_data[51]$_DFFE_PP_/QN

The worst setup path is release 1.0's, in the first forward stage of FFT pipeline 0. The refinement's new comparison is the third worst path, with 37.4 ps. The worst hold paths are release 1.0's, the tile write data into tile RAMs 0 and 1.

Sign-off of the release run
---------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no copy of the locked files beside the clone, so nothing was compared)
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 84 s
    PASS  size         2 of 2 items passed, 108 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  structure    7 of 7 items passed, 126 s
    PASS  design       14 of 14 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 313 s
    PASS  electrical   13 of 13 items passed, 314 s
    PASS  slack        48 of 48 items passed, 323 s
    PASS  corners      14 of 14 items passed, 335 s
    PASS  frozen       8 of 8 items passed, 378 s
            note: placement: frozen.except allows 172 changes
            note: logic: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 401 s
    PASS  bench        16 of 16 items passed, 411 s
    PASS  crossings    9 of 9 items passed, 473 s
    PASS  lvs          7 of 7 items passed, 544 s
    PASS  macros       15 of 15 items passed, 701 s
    PASS  exceptions   3 of 3 items passed, 865 s
    PASS  constrained  19 of 19 items passed, 866 s
    PASS  clocks       16 of 16 items passed, 866 s
    PASS  sdc          23 of 23 items passed, 867 s
    PASS  routing      6 of 6 items passed, 998 s
    PASS  coverage     3 of 3 items passed, 1142 s
    PASS  power        4 of 4 items passed, 1166 s
    PASS  gatesim      24 of 24 items passed, 1413 s
    PASS  ir           2 of 2 items passed, 1455 s
    PASS  rtl          7 of 7 items passed, 1577 s
    PASS  drc          3 of 3 items passed, 1611 s
    PASS  mutants      2 of 2 items passed, 1709 s
            note: survivor 94 (control): rtl/fft_pipeline.sv:236: g_pipeline[0].u_fft.output_active stuck at 1
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tuxford_sru_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Own checks and view checks of the release run, in short::

    check_layers: PASS (no shape on M8, M9, V7 to V9, none in the 15 reserved M7 bands)
    check_targets: PASS (SLVT 1210 of 54147 logic cells, 2.23%; die 203.418 x 145.260 um, the frozen outline)
    scan_shift_sim: PASS, 11401 flops in 16 chains
    four-state after reset: PASS, RTL and the synthesized netlist
    clock slew: 48.19 ps worst (func, slow), 0 pins over 60 ps in any mode or corner
    own-checks-test: every own check failed on its damaged input
    check_views: every view check passed (models within 12.4 ps of flat timing at SS, 7.4 ps at FF, all on the safe side)
    check-views-test: every view check failed on its damaged copy
    integration tables current; the damaged layout failed 3 checks
    spare table current; the damaged layout failed on its keep-out

Repeat of the release run
-------------------------

The release run was repeated from a clean clone of commit eddc13d, which adds this record and the documents to 3c00a19 and changes no file that the build reads, with an empty build folder, in a folder where the locked files are at hand, so that the lock check compared them. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.0 (its DEF matched the committed SHA-256), the patch (the same final DEF, 27e5bdb9151f1efb...) and the views, and took 41 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tuxford_sru_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, the view checks, the integration tables and the spare table passed again, and each failed on its damaged input.
