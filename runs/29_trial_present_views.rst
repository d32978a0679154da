Run 29: top-level trial of the released views
=============================================

Releases 2.1 and 3.0 had passed their view checks, which hold each view against the block's own layout, but no view had been used as the SoC's chip integration uses it. ``make trial`` builds a top from the views of one level alone (specification, section Hand-off check at a top level) and counts what a chip integrator needs: every signal pin reached on its own layer, a crossing net on every top M7 track of the reserved bands running straight over the block, every supply pin joined by the top's ring, and every port's slack through the timing models equal to the block's own. Run 29 tried the views of release 2.1's layout (run 18) and release 3.0's (run 25) as they were released, rebuilt from the scripts of commit 2c0e959, with the trial's scripts of commit a768a4d, on 4 threads. Both final DEFs were checked by their SHA-256 first (b4dc9a98... and 22ab7b86...).

Routing part
------------

The top's die is the block's outline with 2.880 um on every side. The ring and the port stubs need 1.614 um (release 3.0) and 1.608 um (release 2.1), and the margin is rounded up to 2.880 um, the least common step of the track grids and the router's 0.720 um gcells, so that the top's tracks continue the block's and every band starts on a gcell edge. The block is a fixed macro in R0 in the middle. Every signal pin (348) is joined to a port on its own edge and layer, and one crossing net runs on every top M7 track wholly inside a band, 1,050 in release 3.0 and 1,078 in release 2.1.

Both abstracts failed, as the plan expected::

    release 3.0   overflow M3=0 M4=0 M5=0 M6=0 M7=7880   violations 124   supply_pins 318 318   crossing 1004 1050
    release 2.1   overflow M3=0 M4=0 M5=0 M6=0 M7=8484   violations 117   supply_pins 332 332   crossing 1036 1078

.. list-table:: Crossing nets that run straight over the block on M7, per band
   :header-rows: 1

   * - Band
     - Release 3.0
     - Release 2.1
   * - 0
     - 74 of 75
     - 74 of 75
   * - 1 to 13
     - 71 or 72 of 75 (six bands at 71)
     - 72 of 75 each
   * - 14 (cut by the east edge)
     -
     - 26 of 28
   * - Total
     - 1,004 of 1,050
     - 1,036 of 1,078

The abstract's M7 obstruction between two bands reached both band edges. The technology LEF sets ``USEMINSPACING OBS OFF``, so a wire keeps the wide-metal spacing of 0.072 um from a 9.6 um obstruction, not the 0.032 um of a thin wire, and the outer two tracks at the band's west edge and the outer track at its east edge could not be used. Global route pushed the nets of those tracks into their neighbours' columns, and detailed route left shorts along the band edges. Every supply pin was joined (318 of 318 and 332 of 332), and no pin net failed.

An earlier script on the same abstracts, with no global-route round against overflow, read 973 of 1,050 and 1,022 of 1,078 straight crossings with 186 and 210 detailed-route violations. That script also overflowed on the fixed abstracts (run 30), in the gcell column west of every band, although detailed route then took every net straight and clean. The router's guides showed the first pass leaving one free track of each band's first column empty and sending that net up the blocked column beside it; with ``-infinite_cap`` every net ran straight, and one congestion round put every guide into one straight column. The trial now runs exactly one round, because more rounds drive nets off M7 and round the block. Runs 29 and 30 both use that script.

Timing part
-----------

The integration notes told the SoC to balance its clock tree against the block's mean clock arrival. Read literally in a top, as one mean arrival per corner given as source latency to the clocks at the block's clock pins, this does not work. The timer adds a clock's source latency to the port delays as well, so the latency cancels and each input's hold read the block's own less the arrival (``desc_valid`` 128.6 ps and ``axi_rd_rvalid`` 94.0 ps low at FF in release 3.0). With one mean arrival on copies of each clock that only the port delays count from, inputs still read up to 19.8 ps optimistic on setup and 23.8 ps on hold at SS, and outputs up to 20.4 ps pessimistic, because the block's constraints time each ``-max`` port delay from the late arrival of their reference register and each ``-min`` delay from its early one. The trial therefore gives the port-delay clocks the early and late arrival of a generated table (``doc/generated/clock_arrival.rst`` and ``doc/generated/2160p30/clock_arrival.rst``, checked against the views by ``make clock-arrival-current``), with early and late swapped for outputs. Run 30 gives the result of that, and the integration notes now say how to apply the arrival.

What went unchecked
-------------------

The trial runs no DRC or LVS of its own (design review finding 46). The present abstracts had no shift timing models, so the shift mode was not tried on them.
