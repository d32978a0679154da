Run 16: release 2.0 from a clean checkout
=========================================

Run 16 builds release 2.0 from a clean clone of commit c3fef61 (the source of the release) in a folder beside the locked files, so that the lock check compares them, with the build folder a link to an empty folder, on 8 threads. The runs were made in turn on the same build, with the release 1.2 sign-off and the landing checks beside them on the same machine.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff``
     - SIGNOFF PASS, 29 passed (lock 3 of 3, record 17 of 17)
     - 19.0 min
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 28 passed (record not applicable); ``runs/signoff.csv`` unchanged
     - 15.1 min
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 29 passed; the report marks a release with nothing left unrun
     - 17.0 min
   * - ``make signoff RELEASE=1.2``
     - SIGNOFF PASS, 30 passed (tuxford_sru_1_2; lock not applicable in the worktree, frozen 15 of 15, record 17 of 17)
     - 31.3 min

``make signoff`` synthesized the RTL, laid it out through the ECO stage, wrote the views and ran the whole sign-off of ``tuxford_sru_1188``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tuxford_sru_1188: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its final DEF equals run 15's byte for byte (SHA-256 de6174028fc873400050ba664c30f7f4559f2f4c95e8366bcda8f8beda00b4b7), so every figure is run 15's. The project's own checks, the view checks, the comparison of the abstract with release 1.2's (348 signal pins, 2 supply pins with 334 shapes, the outline), the generated tables and the spare table passed, and each failed on its damaged inputs.

``make signoff RELEASE=1.2`` made a worktree of commit 2c02672 under the build folder and ran that commit's own ``make metal`` and ``make signoff``. The commit rebuilt release 1.0 (its DEF matched 504ced27...), release 1.1 (27e5bdb9...) and release 1.2 (6117a17b7fec2409192cbf94f176e89b832887e2ccecd88d29314c4aa4b91490), each against its full SHA-256, and its sign-off ended in SIGNOFF PASS with 30 checks, its frozen check against release 1.1 and the comparison with run 10's recorded figures among them. Its own checks, view checks, views comparison with release 1.1, proof test, integration tables and spare table passed and failed on their damaged inputs, and ``views-reference`` found the committed abstract ``views/release_1_2/tuxford_sru.lef`` equal to the rebuilt one. In the working build, ``make release-layout`` rebuilt releases 1.1 and 1.0 from their own commits as well, and each matched its hash.

The landing checks (``.ci/run``, which runs ``make check``) ran in a fresh clone of commit c3fef61 with an empty HOME: ``check: every landing check passed`` in 10.1 minutes, beside the first release run.

Two earlier rounds came before, on commits that differ from c3fef61 only in the landing checks and their set-up. From a clean clone of commit c797905, ``make signoff`` ended in SIGNOFF PASS with 29 checks in 20.5 minutes and the same final DEF as run 15, and ``--record`` in SIGNOFF PASS with 28 checks (15.8 minutes, no figure changed); ``make signoff RELEASE=1.2`` in that checkout also ended in SIGNOFF PASS with 30 checks (29.5 minutes). Its landing checks failed in the write master's unit bench, which must fail on the release 1.1 module and no longer found one, since ``main`` holds release 1.2's change: commit 3d7c8cd makes that module from this tree's by a committed test patch (``tb/unit/faults/stray_rule_1_1.patch``). The landing checks of 3d7c8cd then failed in two more places: the floorplan check's damaged copy looked for a placed pin, where the pins are now fixed (commit 9ae8ce6), and the equivalence of the placed netlist with the registers paired ended undecided, because synthesis removes register bits of the new multiplier stages that nothing reads, which leaves 294 RTL register bits without a partner. With the registers free to settle the proof is equal in about a minute and still fails on the damaged netlist (commit c3fef61). The release rounds of c797905 and 3d7c8cd were stopped, and the release round was made again from c3fef61.

Not run here: ``make check-unit-mutants``, which fails on the three unit survivors that the specification's Known limitations list, and ``make signoff RELEASE=1.1`` and ``RELEASE=1.0`` beyond their layouts.
