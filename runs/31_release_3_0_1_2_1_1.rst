Run 31: releases 3.0.1 and 2.1.1 from a clean checkout
======================================================

Releases 3.0.1 and 2.1.1 are commit 00ba39b. Run 31 built and signed off both from a fresh clone of that commit with an empty build folder, on 8 threads for the layout and the sign-off, and then rebuilt each from its commit with ``make signoff RELEASE=...`` on commit e7aeb21, which records the release commit in ``release.mk``.

Release run
-----------

One ``make signoff`` in the clean clone built both levels to GDS with their ECO stages, wrote the views, ran the sign-off command with the lock compared, the project's own checks, the view checks and the top-level trial with their damaged inputs, and then the unit mutants, in 72.7 minutes (4,363 s). Both final DEFs are the released ones, byte for byte::

    b4dc9a98955abe1e46c271c8c7ec0af74f794b16a7c6f899d0e725b030af645d  build/layout/final.def
    22ab7b86a37ad3a60197134174749ec095536d0135800118318021a1c59a67ae  build/2160p30/layout/final.def

Both sign-offs passed, with the lock compared and the record checked against ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1047 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tuxford_sru_2_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  rtl          7 of 7 items passed, 935 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tuxford_sru_2160p30: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal runs 19 and 26: setup at SS +29.7 ps and +58.9 ps, hold at FF +8.5 ps and +9.6 ps, shift setup +674.6 ps and +726.2 ps, static drop 1.89% and 1.85%, power 70.5 mW and 54.7 mW (release 2.1.1 first). The own checks, the comparison of release 2.1.1's abstract with release 1.2's, the integration tables, the spare table and the clock-arrival tables passed, and each check failed on its damaged input. Every unit mutant was killed or proved equivalent (FFT multipliers 97, 93 and 92 killed, candidate test 95, window sequencer 91 and 94, spectrum buffer 93, none surviving).

The trial repeated run 30 at both levels: 1,078 of 1,078 and 1,050 of 1,050 crossing nets straight over the block, 332 of 332 and 318 of 318 supply pins joined, no global-route overflow and no detailed-route violation, and both damaged abstracts failed for their own reason. It took 457 s (release 2.1.1) and 452 s (release 3.0.1), damaged cases and clock-arrival checks included. Its timing part and the view check failed as run 30 did, on the hold of the inputs with long port wires (up to 5.99 ps and 5.36 ps optimistic), which ``signoff/pending`` lists. ``make signoff`` therefore ended with exit 2, on those two items alone::

    signoff-level: a view check of tuxford_sru_2_1 failed
    signoff-level: the top-level trial of tuxford_sru_2_1 failed
    signoff-level: the top-level trial of tuxford_sru_2_1 and its damaged cases took 457 s
    signoff-level: a view check of tuxford_sru_2160p30 failed
    signoff-level: the top-level trial of tuxford_sru_2160p30 failed
    signoff-level: the top-level trial of tuxford_sru_2160p30 and its damaged cases took 452 s

On the same build, ``signoff run signoff/tuxford_sru_2_1.toml --release`` ended in SIGNOFF PASS (29 passed, 1,188 s), and ``signoff run signoff/tuxford_sru_2160p30.toml --release`` ended in SIGNOFF PASS (29 passed, 1,132 s). Neither release run found anything open among the sign-off's own checks; the two items of ``signoff/pending`` are the project's own.

Rebuilt from the release commit
-------------------------------

On commit e7aeb21, in a fresh clone, ``make signoff RELEASE=3.0.1`` made a worktree of commit 00ba39b under the build folder, rebuilt the derivative's layout there with that commit's make (``build/releases/3.0.1/build/2160p30/layout/final.def: OK``) and signed it off with its own checks, view checks, trial and unit mutants in 39.8 minutes: ``SIGNOFF PASS tuxford_sru_2160p30: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``. ``make signoff RELEASE=2.1.1`` then did the same for the 1080p60 product in 43.2 minutes (``build/releases/2.1.1/build/layout/final.def: OK``, ``SIGNOFF PASS tuxford_sru_2_1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``), its trial taking 508 s. The lock check is not applicable in a worktree inside the build folder, and the release run compared it. Both ended with the same two open items as the release run.

Landing checks
--------------

``.ci/run`` in a fresh clone of commit 4ae9144 with an empty HOME passed in 19.5 minutes (1,167 s), beside the rebuilds above.

What went unchecked
-------------------

The trial's timing part and the driven view check do not pass (``signoff/pending``). The SRAM models have typical timing and power only, so every figure that touches a macro is an estimate.
