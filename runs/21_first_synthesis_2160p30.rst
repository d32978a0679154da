Run 21: first synthesis of the 2160p30 derivative
=================================================

Run 21 synthesizes the two-pipeline RTL (define ``SRU_PIPELINES=2``) with the derivative's constraints, ``core_clk`` at 962 ps, by ``make LEVEL=2160p30 synth`` in the working build at commit dcbd903. It is the netlist that the outline is sized for (specification, section Outline of the derivative).

Results
-------

The netlist has 40,894 cells, 10,492 of them registers, with 6,265.4 um2 of cell area and nine macros. The planned size is 42,000 cells with a bar of 84,000 (the specification's limits), so the count is 1.9% under the plan and the planned size stands. The synthesis tool's own estimate meets 962 ps with 12 ps to spare, its latest path running through the twiddle multiplier of pipeline 0's first stage.

.. list-table:: Cells by unit (``build/2160p30/synth/unit_cells.txt``)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``g_pipeline[0].u_fft`` (forward)
     - 7,297
     - 1,788
     - 1,103.7
   * - ``g_pipeline[1].u_fft`` (inverse)
     - 7,236
     - 1,764
     - 1,095.4
   * - ``u_cross_power``
     - 4,540
     - 803
     - 670.5
   * - ``u_fusion``
     - 4,319
     - 809
     - 642.8
   * - ``u_candidate_test``
     - 3,524
     - 698
     - 522.5
   * - ``u_peak_tracker``
     - 2,917
     - 1,408
     - 504.7
   * - ``u_window_sequencer``
     - 2,188
     - 738
     - 354.5
   * - ``u_axi_write_master``
     - 1,670
     - 504
     - 278.6
   * - ``u_descriptor_unit``
     - 1,181
     - 404
     - 184.4
   * - ``u_window_function``
     - 1,161
     - 193
     - 176.7
   * - ``g_spectrum.u_spectrum_buffer`` and ``g_spectrum.u_spectrum_ram``
     - 404
     - 234
     - 82.1
   * - the rest (top level, crossings, FIFOs, fetch, tile RAM wrappers, peak refine, read master, synchronizers)
     - 4,457
     - 1,153
     - 651.1
   * - Total
     - 40,894
     - 10,492
     - 6,265.4

Against release 2.1's 48,765 cells (run 19) the derivative loses one forward pipeline (about 7,300 cells) and gains the spectrum buffer and its RAM wrapper (404 cells). The sequencer grows by 110 cells for the second pass and the wider spacing counter. The FFT, cross-power, fusion and candidate test shrink by 2 to 6% against a synthesis of the same RTL at release 2.1's 841.7 ps, which gave 42,125 cells: the derivative's 962 ps leaves the synthesis more room.

The three-pipeline netlist of the same commit, synthesized with release 2.1's constraints, is byte for byte release 2.1's netlist of run 19 (48,765 cells). That is how the RTL change was first seen to leave the three-pipeline product as it was; the landing checks prove it formally (equivalence of that netlist with release 2.1's RTL).

What was not checked here: the estimate is the synthesis tool's, with ideal clocks and wires by fan-out. Timing with scan, the clock tree and wires is in runs 22 and 23.
