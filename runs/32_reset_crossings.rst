Run 32: reset crossings mended, new layouts of both levels
===========================================================

Releases 2.1.1 and 3.0.1 had three faults, two in the RTL and one in the constraints, which both products share:

- A core reset alone set ``desc_error`` from the first ``core_clk`` edge after ``core_rst_n`` fell until the second. ``u_fabric_running_sync`` was cleared by ``core_reset``, the reset synchronizer's output, which asserts between edges, while the descriptor unit resets from ``core_logic_reset``, one edge later. At that first edge the unit saw ``fabric_running`` fall with ``fabric_running_last`` still 1, which is its test for a fabric reset.
- ``axi_rd_rready`` fell for one cycle when the fabric side saw a core reset with the read FIFO's write pointer at 64 modulo 128. ``link_reset`` cleared ``u_read_pointer_sync`` at once and ``write_gray`` at the next edge, so for that cycle ``full`` compared the old write pointer with a read pointer of zero.
- ``constraints/common.sdc`` bounded the paths from ``core_clk`` into ``fabric_clk`` by 1,250 ps, more than the 841.7 ps or 962 ps between two changes of a Gray pointer launched on ``core_clk``.

Both RTL faults come from one cause: a synchronizer output cleared without a clock edge while the logic that reads it resets a cycle later. ``window_reset`` and ``link_reset`` also followed ``fabric_ready_seen`` and ``core_running``, which the raw synchronizer outputs cleared between edges.

Fix
---

Every synchronizer that a reset clears was checked against the logic that reads it:

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Read by
     - Before
     - After
   * - ``u_fabric_running_sync``, ``u_fabric_ready_sync`` (core), ``u_core_running_sync`` (fabric)
     - descriptor unit, ``window_reset``, ``link_reset``
     - cleared by ``core_reset`` or ``fabric_reset`` between edges
     - cleared by ``core_reset & core_logic_reset`` (and the fabric twin), so from the edge that raises the registered copy, and released with the synchronizer output
   * - FIFO pointer synchronizers
     - ``full``, ``empty``
     - ``full`` and ``empty`` followed the cleared pointer for one cycle
     - ``full`` reads 0 and ``empty`` reads 1 while the reset of their side is asserted
   * - request and acknowledge toggle synchronizers
     - ``source_ready``, ``capture``
     - the source could load a new payload, and the destination capture, in the cycle after the clear
     - neither while the own side's reset is asserted
   * - event synchronizer
     - descriptor unit, window sequencer
     - error events already masked by ``window_reset``, the sequencer in reset
     - unchanged

Because the synchronizers of the other domain's state are released with the synchronizer output, the recovery after a reset keeps its length, and the bench's model of the release, which predicts each ready report to the edge, still holds. A fabric reset reaches ``link_reset`` one ``fabric_clk`` edge later than before, at the edge that raises ``fabric_logic_reset``, so ``desc_ready`` falls one fabric edge later after ``fabric_rst_n`` falls (interface document, section Resets).

The crossings between the clocks are bounded in both directions by ``crossing_bound``, the shorter of the two functional periods, which is the core period at both levels. The reset inputs keep the period of the domain that they enter.

The twelve bench runs passed on the mended RTL at 0.8417 ns with three pipelines and at 0.962 ns with two, before the new checks of the bench were added.

Layouts
-------

Both levels were laid out again from synthesis on 8 threads. The three-pipeline layout closed at the first attempt. Its final DEF has SHA-256 b77948f3a4b02a33c97613a27709a1720ddfeaaa0e8428a7afd63c9f583726ac, and the flow rebuilt it byte for byte after the clock-tree change below, which leaves it alone.

The derivative's first layout failed the own clock-slew check, with 4 clock pins over 60 ps at SS::

    g_spectrum.u_spectrum_ram.u_macro_gate.u_icg/CLK                60.00   64.69   -4.69 (VIOLATED)

The clock script hangs each memory clock gate two levels above the nearest leaf and gives it a buffer of its own only when a raise leaves more than ``MACRO_GATE_SLEW`` (45 ps) at its clock pin. The gates of transpose RAM 0 and the spectrum RAM were not raised, and they hung on a branch net at 69.6 ps and 70.7 ps of estimated slew, which also slowed the leaf buffers of that net. A gate left above the limit where it first hangs now takes a buffer too. The second layout then missed by 3.15 ps at ``clkbuf_leaf_20_core_clk/A``, on the branch net of the FIFOs' gates, whose estimate of 43.0 ps came out at 61.3 ps routed. The derivative's limit is 40 ps, and the third layout passed at every corner in both modes. Its final DEF has SHA-256 458edcd74eae0b09141302f70892aa57a251d495b9fd00ed823fa559381863b8.

.. list-table::
   :header-rows: 1

   * - Derivative layout
     - Gates buffered
     - Setup at SS (flow)
     - Global-route overflow
     - Worst clock slew at SS
   * - first
     - none
     - +36.7 ps
     - one edge
     - 64.69 ps, 4 pins over
   * - second, limit 45 ps
     - 4
     - +55.8 ps
     - none
     - 63.15 ps, 3 pins over
   * - third, limit 40 ps
     - 7
     - +38.0 ps
     - none
     - 51.7 ps

Sign-off
--------

``make signoff-level`` of each level ran the sign-off command, the own checks, the view checks and the trial. The three-pipeline level's sign-off failed only on its record, because its wire length moved 2.1% from the recorded row of release 2.1, and the derivative's passed with its record. A sign-off with ``--record`` of each level on the same layout then wrote both rows of ``runs/signoff.csv`` and passed; the derivative's figures had stayed within the record's tolerance::

    FAIL  record       16 of 17 items passed, 0 s
    SIGNOFF FAIL tuxford_sru_2_1 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tuxford_sru_2160p30: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tuxford_sru_2_1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tuxford_sru_2160p30: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed at both levels, each failing on its damaged input, and the unit benches and their RAM mutants passed on the mended RTL (``make check-units check-units-2160p30``). Coverage is 100% of lines and 98.5% of branches in release 2.1.2 and 99.9% and 98.2% in release 3.0.2. The mutant check caught 30 of 30 and 19 of 20 control mutants in release 2.1.2 and 30 of 30 and 20 of 20 in release 3.0.2. The survivor is the listed one, the output valid of FFT pipeline 0 held at 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0.2
     - Release 2.1.2
   * - Setup at SS, by group: ``core_clk``, ``fabric_clk``, reset input to handshake
     - +45.8, +310.3, +86.9 ps
     - +14.3, +314.9, +17.8 ps
   * - Hold at FF, ``core_clk`` and ``fabric_clk``
     - +9.7 and +10.3 ps
     - +9.6 and +10.2 ps
   * - Shift setup at SS
     - +779.0 ps
     - +636.1 ps
   * - Static drop, VDD and VSS
     - 1.86% and 1.87%
     - 1.83% and 1.81%
   * - Power at the workload
     - 54.6 mW
     - 71.0 mW
   * - Placed cells, SLVT share
     - 47,427, 1.72%
     - 55,499, 7.06%
   * - Global-route overflow after repair
     - none
     - three gcell edges one track over their adjusted capacity, M6 at x 58.1 to 59.9 um, y 63.3 um
   * - Clock slew at SS, worst pin
     - 51.7 ps
     - 52.2 ps

``make crossing-slack`` times the paths between the clocks from register to flip-flop on the final netlist with the sign-off's parasitics. The worst has 632.7 ps of slack at SS against the 841.7 ps bound in release 2.1.2, and 625.7 ps against 962 ps in release 3.0.2::

    SS     core_clk to fabric_clk    841.7     632.7  u_core_reset_sync.stage[1]$_DFF_PN0_/QN to u_core_running_sync.stage[0]$_DFF_PP0_/D
    SS     fabric_clk to core_clk    841.7     645.5  u_fabric_reset_sync.stage[1]$_DFF_PN0_/QN to u_fabric_running_sync.stage[0]$_DFF_PP0_/D
    SS     core_clk to fabric_clk    962.0     711.3  u_core_reset_sync.stage[1]$_DFF_PN0_/QN to u_core_running_sync.stage[0]$_DFF_PP0_/D
    SS     fabric_clk to core_clk    962.0     625.7  u_fabric_reset_sync.stage[1]$_DFF_PN0_/QN to u_fabric_running_sync.stage[0]$_DFF_PP0_/D

The crossings check of the sign-off passed with the crossing entries unchanged apart from their reasons.

Trial and view check
--------------------

``make trial`` of both levels routed clean: 1,078 of 1,078 and 1,050 of 1,050 crossing nets straight over the block, 332 of 332 and 318 of 318 supply pins joined, no global-route overflow and no detailed-route violation, and every damaged case failed for its own reason. The timing part compared 2,476 port slacks at each level::

    2_1       2476 compared, 8 outside at 4 inputs, worst func_FF scan_in[13] hold, flat 23.46 ps, top 26.02 ps, +2.56
    2160p30   2476 compared, 26 outside at 7 inputs, worst func_SS axi_rd_rresp[0] hold, flat 115.12 ps, top 120.64 ps, +5.52

The view check read up to 2.96 ps (release 2.1.2) and 5.04 ps (release 3.0.2) optimistic on the same kind of inputs. Both stay in ``signoff/pending`` with these figures, with the cause of run 30: each model lumps a port's wire into its pin capacitance and also counts its delay in the arcs. The new layouts moved the figures, down from 5.99 ps in release 2.1.1 and up from 5.36 ps in release 3.0.1, without a change to the views' scripts.

What went unchecked
-------------------

The SRAM models have typical timing and power only, so every figure that touches a macro is an estimate. The trial's timing part and the view check stay open on the hold of the inputs with long port wires (``signoff/pending``).
