Run 24: release 2.1 rebuilt from main and from its commit
=========================================================

Run 24 checks that the derivative's changes leave the three-pipeline product as it was, in two ways, in the working build at commit 9b54755 on 8 threads.

From main
---------

``make LEVEL=2_1 eco`` built main's three-pipeline level, ``tuxford_sru_2_1``, from synthesis through the ECO stage in 3 minutes 34 seconds. Its synthesized netlist is release 2.1's of run 19, byte for byte (run 21), and its final DEF has release 2.1's SHA-256, b4dc9a98955abe1e46c271c8c7ec0af74f794b16a7c6f899d0e725b030af645d. The main branch's RTL, constraints and flow therefore give run 19's layout again, and release 2.1's sign-off stands for them. The landing checks also prove main's three-pipeline netlist equal to release 2.1's RTL taken from commit 9466c09, and see that proof fail on a copy of that RTL with ``desc_ready``'s AND turned into an OR.

From its commit
---------------

``make signoff RELEASE=2.1`` made a worktree of commit 9466c09 under the build folder, ran that commit's own ``make eco``, checked the final DEF against the SHA-256 above (it matched), and ran that commit's own ``make signoff`` in 27 minutes::

    PASS  slack        48 of 48 items passed, 170 s
    PASS  clocks       16 of 16 items passed, 398 s
    PASS  coverage     3 of 3 items passed, 449 s
    PASS  bench        16 of 16 items passed, 526 s
    PASS  ir           2 of 2 items passed, 662 s
    PASS  drc          3 of 3 items passed, 775 s
    PASS  gatesim      24 of 24 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 871 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tuxford_sru_2_1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release's own checks, view checks, unit mutants (FFT multipliers 282 killed and 18 proved, candidate test 95 and 5, window sequencer 96 and 4), the comparison of its abstract with release 1.2's and its generated tables passed, and each failed on its damaged inputs; the command ended with exit 0.

What went unchecked
-------------------

The lock check had nothing to compare in the release worktree and was not applicable there; run 20 compared the lock on the same commit.
