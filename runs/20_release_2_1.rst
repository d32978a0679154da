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
     - RUN2_VERDICT
     - RUN2_TIME
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - RUN3_VERDICT
     - RUN3_TIME
   * - ``make signoff RELEASE=2.0``
     - RUN4_VERDICT
     - RUN4_TIME

``make signoff`` synthesized the RTL, laid it out through the ECO stage, wrote the views and ran the whole sign-off of ``tuxford_sru_2_1``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tuxford_sru_2_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its final DEF equals layout G's of run 18 byte for byte (SHA-256 b4dc9a98955abe1e46c271c8c7ec0af74f794b16a7c6f899d0e725b030af645d), so every figure is run 19's, the power of 70.544 mW against the goal of 86.0 mW among them. The project's own checks, the view checks, the unit mutants (FFT multipliers 282 killed and 18 proved, candidate test 95 and 5, window sequencer 96 and 4), the comparison of the abstract with release 1.2's, the generated tables and the spare table passed, and each failed on its damaged inputs.

RUN4_TEXT

The landing checks (``.ci/run``, which runs ``make check``) ran in a fresh clone of commit 0df1f26 with an empty HOME: ``check: every landing check passed`` in 16.1 minutes, beside the first run of release 2.1's sign-off in the working build. Commit 9466c09 adds only the recorded figures and a run record to it. An earlier round of the landing checks on commit abc2e66 failed: the transpose RAM's wrapper mutant m034, drawn anew after the read register gate took its new name, survived and was not proved, and commit 0df1f26 proves it on the condition that the macro returns the pad bits that were written.
