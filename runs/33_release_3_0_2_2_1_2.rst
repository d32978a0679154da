Run 33: releases 3.0.2 and 2.1.2 from a clean checkout
======================================================

Releases 3.0.2 and 2.1.2 are commit 45120ca. Run 33 built and signed off both from a fresh clone of that commit with an empty build folder, on 8 threads for the layout and 8 jobs for the sign-off, and then signed each level off with ``--release`` on the same build, 6 jobs each.

Release run
-----------

One ``make signoff`` in the clean clone built both levels to GDS with their ECO stages, wrote the views, ran the sign-off command with the lock compared, the project's own checks, the view checks and the top-level trial with their damaged inputs, and then the unit mutants, in 70.0 minutes (4,201 s), with the ``--release`` sign-off of release 2.1.2 beside its second level. Both final DEFs are run 32's, byte for byte::

    b77948f3a4b02a33c97613a27709a1720ddfeaaa0e8428a7afd63c9f583726ac  build/layout/final.def
    458edcd74eae0b09141302f70892aa57a251d495b9fd00ed823fa559381863b8  build/2160p30/layout/final.def

Both sign-offs passed, with the lock compared and the record checked against run 32's rows of ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 906 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tuxford_sru_2_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  rtl          7 of 7 items passed, 1016 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tuxford_sru_2160p30: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks, the comparison of release 2.1.2's abstract with release 1.2's, the integration tables, the spare table and the clock-arrival tables passed, and each check failed on its damaged input. Every unit mutant was killed or proved equivalent (FFT multipliers 97, 93 and 92 killed, refinement 282 of 300, candidate test 95, window sequencer 91 and 94, spectrum buffer 93, none surviving).

The trial repeated run 32 at both levels, its port comparison byte for byte: 1,078 of 1,078 and 1,050 of 1,050 crossing nets straight over the block, 332 of 332 and 318 of 318 supply pins joined, no global-route overflow and no detailed-route violation. It took 410 s (release 2.1.2) and 382 s (release 3.0.2), damaged cases and clock-arrival checks included. Its timing part and the view check failed as in run 32, on the hold of the inputs with long port wires (up to 2.56 ps and 5.52 ps optimistic), which ``signoff/pending`` lists. ``make signoff`` therefore ended with exit 2, on those two items alone.

On the same build, ``signoff run signoff/tuxford_sru_2_1.toml --release`` and ``signoff run signoff/tuxford_sru_2160p30.toml --release`` ended as follows::

    SIGNOFF PASS tuxford_sru_2_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tuxford_sru_2160p30: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Neither found anything open among the sign-off's own checks; the two items of ``signoff/pending`` are the project's own.

Rebuilt from the release commit
-------------------------------

On commit a81ee13, which records the release in ``release.mk``, in a fresh clone, ``make release-layout RELEASE=3.0.2`` and ``RELEASE=2.1.2`` each made a worktree of commit 45120ca under the build folder and rebuilt the level's layout there with that commit's make, in 2.2 and 2.7 minutes::

    build/releases/3.0.2/build/2160p30/layout/final.def: OK
    build/releases/2.1.2/build/layout/final.def: OK

``make signoff RELEASE=3.0.2`` and ``RELEASE=2.1.2`` were not run: they sign off the same DEFs with the same commit's configuration as the release run above.

Landing checks
--------------

``.ci/run`` in a fresh clone of commit a81ee13 with an empty HOME passed in 20.6 minutes (1,235 s), beside the release run.

What went unchecked
-------------------

The trial's timing part and the driven view check do not pass (``signoff/pending``). The SRAM models have typical timing and power only, so every figure that touches a macro is an estimate.
