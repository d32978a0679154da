Run 20: release 2.1 from a clean checkout
=========================================

Run 20 builds release 2.1 from a clean clone of commit 9466c09 (the source of the release) in a folder beside the locked files, so that the lock check compares them, with the build folder a link to an empty folder, on 8 threads. The runs were made in turn on the same build.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff``
     - SIGNOFF PASS, 29 passed (lock 3 of 3, record 17 of 17)
     - 35.1 min
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 28 passed (record not applicable); ``runs/signoff.csv`` unchanged
     - 24.6 min
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 29 passed; the report marks a release (``release: true``) with nothing left unrun
     - 28.9 min
   * - ``make signoff RELEASE=2.0``
     - SIGNOFF PASS, 28 passed (tuxford_sru_1188; lock not applicable in the worktree, record 17 of 17)
     - 20.7 min

``make signoff`` synthesized the RTL, laid it out through the ECO stage, wrote the views and ran the whole sign-off of ``tuxford_sru_2_1``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tuxford_sru_2_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its final DEF equals layout G's of run 18 byte for byte (SHA-256 b4dc9a98955abe1e46c271c8c7ec0af74f794b16a7c6f899d0e725b030af645d), so every figure is run 19's, the power of 70.544 mW against the goal of 86.0 mW among them. The project's own checks, the view checks, the unit mutants (FFT multipliers 282 killed and 18 proved, candidate test 95 and 5, window sequencer 96 and 4), the comparison of the abstract with release 1.2's, the generated tables and the spare table passed, and each failed on its damaged inputs.

``make signoff RELEASE=2.0`` made a worktree of commit c3fef61 under the build folder, ran that commit's own ``make eco`` and checked the final DEF against release 2.0's full SHA-256 (de6174028fc873400050ba664c30f7f4559f2f4c95e8366bcda8f8beda00b4b7, which matched), then ran that commit's own ``make signoff``: SIGNOFF PASS with 28 checks, the comparison with run 15's recorded figures among them. Its own checks, view checks, views comparison with release 1.2's abstract, integration tables and spare table passed and failed on their damaged inputs.

The landing checks (``.ci/run``, which runs ``make check``) ran in a fresh clone with an empty HOME: ``check: every landing check passed`` on commit 0df1f26 in 16.1 minutes, beside the recording sign-off in the working build, and again on commit 701c268, which adds only the recorded figures and documents, in 14.7 minutes beside the release run. Commit 9466c09 adds only the recorded figures and a run record to 0df1f26. An earlier round of the landing checks on commit abc2e66 failed: the transpose RAM's wrapper mutant m034, drawn anew after the read register gate took its new name, survived and was not proved, and commit 0df1f26 proves it on the condition that the macro returns the pad bits that were written.
