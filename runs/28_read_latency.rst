Run 28: read latency that keeps the window rate
===============================================

The integration notes gave the read latency that keeps the window rate as a derived figure, about 0.85 us for the three-pipeline product and about 1.9 us for the derivative, while the bench's latency run simulated 600 ns. The read master keeps 32 bursts of 32 bytes outstanding, so a window's 2 KB take two round trips of the read latency, and the window period (1,778 ns at 2,112 cycles of 0.8417 ns, 4,063 ns at 4,224 cycles of 0.962 ns) bounds the latency.

The bench's latency run now takes the read latency as a plusarg (``+read_latency_ns``, rounded to whole fabric cycles, 600 ns by default, so the sign-off's run is unchanged). ``make bench-latency`` builds the bench in Verilator for the level and runs it at the stated latency and at 10% above it. The target fails when the stated run does not give exactly the goal, when a run cannot be built, times out or leaves an unparsed log, and ``make bench-latency-test`` sees the check fail on six damaged logs. The target stays out of ``make check``.

Results
-------

``make LEVEL=2_1 bench-latency-test`` and ``make LEVEL=2160p30 bench-latency-test`` at commit f3d49c1, on 3 threads. Window cycles are the least-squares slope of the completion times of windows 4 to 20.

.. list-table::
   :header-rows: 1

   * - Level
     - Read latency
     - Fabric cycles
     - Window cycles
     - Goal
     - Rate
   * - ``tuxford_sru_2_1``
     - 850 ns
     - 680
     - 2,112 (2,112.09)
     - 2,112
     - kept
   * - ``tuxford_sru_2_1``
     - 935 ns
     - 748
     - 2,239 (2,238.94)
     - 2,112
     - falls
   * - ``tuxford_sru_2160p30``
     - 1,900 ns
     - 1,520
     - 4,224 (4,224.11)
     - 4,224
     - kept
   * - ``tuxford_sru_2160p30``
     - 2,090 ns
     - 1,672
     - 4,361 (4,360.75)
     - 4,224
     - falls

::

    pass: 850 ns (680 fabric cycles): 2112 core cycles per window (2112.09 fit, 2112.25 first to last), goal 2112, rate kept
    pass: 935 ns (748 fabric cycles): 2239 core cycles per window (2238.94 fit, 2238.25 first to last), goal 2112, rate falls
    pass: 1900 ns (1520 fabric cycles): 4224 core cycles per window (4224.11 fit, 4224.19 first to last), goal 4224, rate kept
    pass: 2090 ns (1672 fabric cycles): 4361 core cycles per window (4360.75 fit, 4360.31 first to last), goal 4224, rate falls

Above the limit a window takes about two read latencies (1,885 ns and 4,195 ns), so the rate falls in proportion to the latency. Each build took 57 s and each run 3 to 4 s. The simulator ran the three-pipeline level at 850 ns as well and gave the same 2,112 cycles a window.

What went unchecked
-------------------

Only the workload, at seed 1, with a fixed latency, no gaps between bursts, no back-pressure on the write port and on RTL only, was run. Gaps and write stalls lower the limit. The memory model returns the first beat L fabric cycles after the address handshake, so the round trip from handshake to handshake is one fabric cycle (1.25 ns) longer than the figure. At power-up the simulator reports no reset ended at the core edge that the synchronizer stages give, where Verilator reports one; the difference was not analysed.
