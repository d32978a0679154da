Run 30: top-level trial of the views of releases 3.0.1 and 2.1.1
================================================================

Run 30 tried the views that releases 3.0.1 and 2.1.1 hand off, written from the same final layouts as run 29's (final DEF SHA-256 22ab7b86... and b4dc9a98..., both checked first), at commit 9453290 in the working build. For each level ``make -k views check-views check-views-test clock-arrival-current clock-arrival-current-test trial trial-test`` ran on 4 threads for the router and 3 for the timer, in 327 s (release 3.0.1) and 378 s (release 2.1.1).

What changed in the views
-------------------------

The abstract's M7 obstruction between two bands now ends at the block's outermost M7 shape on each side of the gap, derived from the layout by query, instead of at the band edges. It stays at least 0.096 um from each band edge, more than the 0.072 um that the technology keeps between a wire and a wide obstruction. The scan shift mode has timing models at SS, TT and FF, written from the shift constraints, each in a timer session of its own. The clock arrivals at the block's registers per corner are generated from the views into a table that the trial reads.

Usable M7 tracks of each band, counted by the view check from the abstract (a track is usable where a minimum-width wire on it keeps the technology's spacing to every obstruction, 0.072 um to a wide one):

.. list-table::
   :header-rows: 1

   * - Band
     - Released abstracts
     - Releases 3.0.1 and 2.1.1
   * - 0 (open to the die's west edge)
     - 74 of 75
     - 75 of 75
   * - 1 to 13
     - 72 of 75 each
     - 75 of 75 each
   * - 14, release 2.1's cut band
     - 26 of 28
     - 28 of 28
   * - Total
     - 1,010 of 1,050 (3.0), 1,036 of 1,078 (2.1)
     - 1,050 of 1,050, 1,078 of 1,078

With the thin-wire spacing of 0.032 um alone, as design review finding 48 counted, the released abstracts would have kept 74 of 75 tracks of each band. The new obstruction edges stand 0.096 to 0.480 um from the band edges.

Routing part
------------

::

    release 3.0.1   margin 2.880 (1.614 for the ring)   overflow M3=0 M4=0 M5=0 M6=0 M7=0   violations 0   supply_pins 318 318   crossing 1050 1050
    release 2.1.1   margin 2.880 (1.608 for the ring)   overflow M3=0 M4=0 M5=0 M6=0 M7=0   violations 0   supply_pins 332 332   crossing 1078 1078

Every band carries 75 of 75 crossing nets straight over the block on M7, and release 2.1.1's cut band 28 of 28. Each trial took 1 s of routing. In ``make trial-test`` the abstract with band 5 obstructed, given 5.76 um more margin so that its nets can go round, counted 0 of 75 clean straight crossings (54 nets went round the block, the rest crossed the obstruction with violations), and the abstract with one VDD pin moved 0.576 um off its strap end counted 317 of 318 and 331 of 332 supply pins, naming the moved pin. The moved pin also left 5 detailed-route violations, so that case does not fail on the supply count alone.

Timing part
-----------

The trial times every port through the models at SS and FF in both modes, with the port delays counted from copies of each clock that carry the generated early and late arrival, and compares each port's setup and hold slack with the block's own flat slack.

.. list-table:: Top against flat port slack (``make trial``)
   :header-rows: 1

   * - Release
     - Case
     - Ports
     - Worst optimistic
     - Worst pessimistic
     - Ports outside
   * - 3.0.1
     - functional SS, shift SS
     - 311, 309
     - 5.36 ps, ``scan_in[8]`` hold
     - 13.18 ps, ``axi_rd_rvalid`` hold
     - 7
   * - 3.0.1
     - functional FF, shift FF
     - 311, 309
     - 4.06 ps, ``scan_in[7]`` hold
     - 7.68 ps, ``axi_rd_rvalid`` hold
     - 3
   * - 2.1.1
     - functional SS, shift SS
     - 311, 309
     - 5.99 ps, ``scan_in[12]`` hold
     - 13.97 ps (``axi_wr_awvalid`` hold), 11.51 ps (``desc_data[62]`` setup)
     - 8
   * - 2.1.1
     - functional FF, shift FF
     - 311, 309
     - 4.42 ps, ``scan_in[12]`` hold
     - 7.28 ps, 7.46 ps, ``desc_data[62]`` setup
     - 10

::

    FAIL: func_SS scan_in[12] hold: flat 33.90 ps, top 39.89 ps, 5.99 ps optimistic
    FAIL: func_FF scan_in[12] hold: flat 20.97 ps, top 25.39 ps, 4.42 ps optimistic
    FAIL: func_SS: 311 ports compared, worst 5.36 ps optimistic at scan_in[8] hold, worst 13.18 ps pessimistic at axi_rd_rvalid hold, 7 outside

Every setup check and every output agrees within 2 ps optimistic and 20 ps pessimistic. The inputs outside are hold only: ``scan_in[0]``, ``[3]``, ``[6]`` to ``[9]`` and ``[13]`` of release 3.0.1, and seven ``desc_data`` bits between 46 and 56 with ``scan_in[6]``, ``[7]`` and ``[12]`` of release 2.1.1. 35 ports in the functional mode and 37 in shift have no timed path on either side (tie-driven outputs, the unread ``axi_rd_rlast``, the held test inputs, and the resets in shift).

The cause, traced on ``scan_in[12]`` of release 2.1.1 (16.46 fF and 2,059 ohm of port wire to its first buffer) and ``scan_in[8]`` of release 3.0.1 (14.72 fF): each model's input capacitance holds the whole port net, and its hold arc holds that wire's delay and slew as seen from an ideal source. In the flat block the driver takes the wire's effect into its own delay (29.80 ps) and the wire adds none; at the top the same driver sees the lumped load (20.77 ps), and the model then adds the wire's delay (12.49 ps) and a slower slew at the buffer. The data arrives about 3.5 ps later with a slower edge, worth about 6 ps of hold. Three attempts did not remove it: one mean arrival per corner (run 29), early and late arrivals (this run), and models written with the data inputs' driving cells kept, which the router writes identically. No single scale of the pin capacitance helped: at 0.8 of it, setup of ``axi_rd_rvalid`` read 2.57 ps optimistic. The view check now drives every data input with the budgets' ``BUFx4_ASAP7_75t_L`` and times 121 ports, and it fails on the same inputs (6.61 ps at SS and 4.80 ps at FF in release 2.1.1, 4.33 ps and 3.79 ps in release 3.0.1). Both stay open in ``signoff/pending``, and the integration notes list the ports and the margin to add. A buffer at each input pin, in a later layout, would remove the port wire from the models.

``make trial-test``'s timing cases failed as they must: a model with the SS setup arc of ``desc_valid`` 30 ps short read 30.50 ps (release 3.0.1) and 24.16 ps (release 2.1.1) optimistic there, and a top whose clocks carry no arrival read the hold of ``desc_valid`` 128.6 ps and of ``axi_rd_rvalid`` 94.0 ps low at FF in release 3.0.1. The clock-arrival check passed on both levels and failed on a table with one arrival 0.5 ps off.

What went unchecked
-------------------

The trial runs no DRC or LVS of its own. TT is not timed, and each port is compared by its worst path only. The flat shift timing holds the scan flops' SE pins at 1 instead of ``scan_en``, because the open timer passes no clock edge through a clock gate whose test enable is held, so no path from ``scan_en`` is timed there. The global route of the trial runs exactly one congestion round, which the router's first pass needs to use every band track; more rounds push nets off their bands.
