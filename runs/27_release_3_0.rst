Run 27: release 3.0 from a clean checkout
=========================================

Run 27 builds and signs off both products from a clean clone of the release candidate with an empty build folder, as the release of the derivative requires: one ``make signoff`` for both levels, the derivative's sign-off with ``--record`` and then with ``--release``, and ``make signoff RELEASE=2.1`` in the same checkout. Each clone lay beside the project's usual checkout, so the lock check compared the locked files.

First attempt, commit 0d6c057
-----------------------------

``make signoff`` built both levels to GDS with their ECO stages and views in 41 minutes, and both sign-offs passed::

    SIGNOFF PASS tuxford_sru_2_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tuxford_sru_2160p30: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's record check compared its figures with run 26's row and passed. The final DEFs were those of the working build, byte for byte (SHA-256 b4dc9a98955abe1e46c271c8c7ec0af74f794b16a7c6f899d0e725b030af645d for ``tuxford_sru_2_1``, 22ab7b86a37ad3a60197134174749ec095536d0135800118318021a1c59a67ae for ``tuxford_sru_2160p30``). The own checks, the view checks and the table checks of both levels passed, and each failed on its damaged input.

The unit mutants that ``make signoff`` runs last then failed before their first mutant::

    run_unit_mutants: candidate_test, 3 pipelines: FAIL, the unmutated design fails the bench
    broken,top_workload: exit 1 before the bench started: tb/tuxford_sru_tb.sv:13: error: $error:
      SRU_WINDOW_GOAL is not defined: the bench needs the rate goal in core cycles a window

Since release 3.0's first part, the top-level bench takes its rate goal from the define ``SRU_WINDOW_GOAL``, which each design file sets. The unit mutant script gave it only with two pipelines, so every three-pipeline run of the top-level bench stopped at elaboration. The landing checks do not run the unit mutants, so this was first seen here. The script now gives the three-pipeline runs a goal of 2,112. In the working build, the candidate test's 100 mutants then ran: 95 killed, 5 proved equivalent, 0 survived, 0 broken, as in release 2.1. The release candidate moved to commit 4bed9fd.

Release run, commit 4bed9fd
---------------------------

From a fresh clone of commit 4bed9fd with an empty build folder, ``make signoff`` built and signed off both levels and ran the unit mutants, and ended with exit 0 in 50 minutes::

    SIGNOFF PASS tuxford_sru_2_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tuxford_sru_2160p30: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    300 mutants: 282 killed, 18 equivalent, 0 survived, 0 broken
    candidate_test: 100 mutants: 95 killed (93 by the unit bench, 0 by the top-level testbench, 2 by the port trace alone), 5 equivalent, 0 survived, 0 broken
    window_sequencer: 100 mutants: 94 killed (92 by the unit bench, 1 by the top-level testbench, 1 by the port trace alone), 6 equivalent, 0 survived, 0 broken
    window_sequencer: 100 mutants: 91 killed (86 by the unit bench, 1 by the top-level testbench, 4 by the port trace alone), 9 equivalent, 0 survived, 0 broken
    spectrum_buffer: 100 mutants: 93 killed (93 by the unit bench, 0 by the top-level testbench, 0 by the port trace alone), 7 equivalent, 0 survived, 0 broken

The first window sequencer line is the three-pipeline configuration's and the second the derivative's. Both sign-offs compared their figures with ``runs/signoff.csv`` and passed. Each level's own checks (layer check, targets with its frozen outline, scan shift through all 16 chains, four-state check, clock slew at every tree pin in both modes at SS, TT and FF, and the floorplan check of the final layout with the via stacks), view checks and table checks passed, and each failed on its damaged input. The final DEFs are the working build's, byte for byte:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
     - SHA-256
   * - ``tuxford_sru_2160p30``
     - ``build/2160p30/layout/final.def``
     - 22ab7b86a37ad3a60197134174749ec095536d0135800118318021a1c59a67ae
   * - ``tuxford_sru_2_1``
     - ``build/layout/final.def``
     - b4dc9a98955abe1e46c271c8c7ec0af74f794b16a7c6f899d0e725b030af645d (release 2.1's)

Global route of the derivative ended with no overflow on any layer in this build too.

On the same build, ``make signoff LEVEL=2160p30 SIGNOFF_FLAGS=--record`` (25 minutes, own checks, view checks and unit mutants included) wrote the same figures, so ``runs/signoff.csv`` did not change, and ``make signoff LEVEL=2160p30 SIGNOFF_FLAGS=--release`` then applied the release bars with nothing open::

    SIGNOFF PASS tuxford_sru_2160p30: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_window_cycles=4224 bench_latency_window_cycles=4224 synth_cells=40894 die_area_um2=27909
      core_area_um2=26464 cell_area_um2=7609.6 wire_length_um=2.8414e+05 power_mw=54.687 period_ns=0.962
      setup_slack_ns=0.058883 hold_slack_ns=0.009571 timed_endpoints=43958 exceptions=10 excepted_endpoints=620
      max_delays_ns=2.212
    SIGNOFF PASS tuxford_sru_2160p30: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 26's. In the same checkout, ``make signoff RELEASE=2.1`` (27 minutes, beside the record run) rebuilt release 2.1 from commit 9466c09 in a worktree, matched its DEF (``build/releases/2.1/build/layout/final.def: OK``) and signed it off with that commit's own make::

    SIGNOFF PASS tuxford_sru_2_1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable inside that worktree, which lies in the build folder, away from the locked files. The release commit is 4bed9fd. The next commit puts it and the SHA-256 of its final DEF into ``release.mk``.

Release 3.0 from its commit
---------------------------

On commit ad92222, which put the release commit and its DEF's SHA-256 into ``release.mk``, ``make signoff RELEASE=3.0`` in the working build made a worktree of commit 4bed9fd, rebuilt the derivative's layout there with that commit's make (``build/releases/3.0/build/2160p30/layout/final.def: OK``), and signed it off with its own checks, view checks and unit mutants in 27 minutes::

    SIGNOFF PASS tuxford_sru_2160p30: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

What failed or went unchecked
-----------------------------

- The first attempt on commit 0d6c057 failed in the unit mutants, as described above. Its sign-offs passed, but it is not the release.
- The lock check is not applicable in the release worktrees under the build folder. It compared the locked files in the clean clones.
- ``SIGNOFF_FLAGS='--record --release'`` in one run was not tried. The record and the release ran one after the other.
- The SRAM models have typical timing and power only, so every figure that touches a macro is an estimate.
