Run 17: power study of release 2.0
==================================

Release 2.0 signs off at 96.118 mW at the workload (run 15), and release 2.1 must reach 86.0 mW or less, 10.1 mW lower. Run 17 breaks release 2.0's power down by group, unit, macro clock, clock gating and threshold class before any change is made for release 2.1. ``scripts/power_study.py`` reads the folder of the sign-off's power check (the report, the power of each instance, the activity of every pin and the macros' Liberty as the check used them), the final netlist and the limits file that holds the macro allowances. It traces the clock tree in the netlist and writes the tables in reStructuredText.

``make power-study`` rebuilt release 2.0 from commit c3fef61 in its worktree (the final DEF matched its SHA-256, de6174028fc8), ran the sign-off's power check on it with ``--only power`` (that check runs the workload on the final netlist and extracts the parasitics itself) and wrote ``build/study/power_study.rst``, in 8.5 minutes in all on 8 threads. The check gave 96.118 mW, run 15's figure, and every figure of the tables equals the ones written from a copy of run 15's sign-off folder. The script itself takes 7 seconds on one thread. ``make power-study-test`` passed: the study passed on the intact folder and failed on each of four damaged copies with its own message::

    power_study: FAIL: .../power/instances.tsv:77322: unread instance line: 'core_logic_reset$_DFF_P_\tSDFHx1_ASAP7_75t_SL\t1.7015862567859585e-6'
    power_study: FAIL: .../report.json: no figure clock_power_mw
    power_study: FAIL: no activity for the macro pin g_pipeline[0].u_fft.u_transpose_ram.u_macro.ce_in
    power_study: FAIL: missing file .../activity/activity.tcl

The figures below are run 15's sign-off figures at the TT corner, with ``core_clk`` toggling 2.375e9 times a second and ``fabric_clk`` 1.6e9, unless they are marked as estimates of run 17.

Where the power goes
--------------------

The instance power adds up to the report's internal, switching and leakage figures, and with the specification's allowances (33.0 mW for the nine macros) to the total. The tree traced in the netlist (722 cells, 5.466 mW) is exactly the sign-off's clock group.

.. list-table:: Sign-off power by group (run 15)
   :header-rows: 1

   * - Group
     - mW
     - Share (%)
   * - clock
     - 5.466
     - 5.7
   * - sequential
     - 15.936
     - 16.6
   * - combinational
     - 7.344
     - 7.6
   * - macro, Liberty
     - 34.372
     - 35.8
   * - macro, allowance of 3 x fakeram_256x128 at 6 mW
     - 18.000
     - 18.7
   * - macro, allowance of 4 x fakeram_256x64 at 3 mW
     - 12.000
     - 12.5
   * - macro, allowance of 2 x fakeregfile_64x64 at 1.5 mW
     - 3.000
     - 3.1
   * - total
     - 96.118
     - 100.0

.. list-table:: Power by unit (run 15, mW), with the 23 smaller units and 5 smaller groups of top-level cells in one row
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - g_pipeline[2].u_fft
     - 7316
     - 1763
     - 4.261
     - 1.540
     - 0.011
     - 5.812
     - 6.0
   * - g_pipeline[0].u_fft
     - 7315
     - 1787
     - 3.892
     - 1.253
     - 0.010
     - 5.155
     - 5.4
   * - g_pipeline[1].u_fft
     - 7293
     - 1775
     - 3.874
     - 1.229
     - 0.010
     - 5.113
     - 5.3
   * - u_cross_power
     - 4800
     - 803
     - 1.122
     - 0.497
     - 0.010
     - 1.629
     - 1.7
   * - u_peak_tracker
     - 2917
     - 1408
     - 1.000
     - 0.177
     - 0.005
     - 1.182
     - 1.2
   * - other units and top-level groups (fillers included)
     - 96249
     - 4600
     - 2.611
     - 0.702
     - 0.036
     - 3.349
     - 3.5
   * - (no unit) clock tree
     - 644
     - 0
     - 1.720
     - 3.577
     - 0.002
     - 5.299
     - 5.5
   * - (no unit) repair and hold buffers
     - 4827
     - 0
     - 0.498
     - 0.702
     - 0.008
     - 1.208
     - 1.3
   * - macros fakeram_256x128 (Liberty)
     - 3
     - 0
     - 9.605
     - 0.057
     - 0.387
     - 10.050
     - 10.5
   * - macros fakeram_256x64 (Liberty)
     - 4
     - 0
     - 12.786
     - 0.051
     - 0.516
     - 13.352
     - 13.9
   * - macros fakeregfile_64x64 (Liberty)
     - 2
     - 0
     - 10.699
     - 0.014
     - 0.258
     - 10.970
     - 11.4
   * - macro allowances
     -
     -
     -
     -
     -
     - 33.000
     - 34.3
   * - total
     - 131370
     - 12136
     - 52.068
     - 9.799
     - 1.252
     - 96.118
     - 100.0

The clock tree's other 78 cells are the clock gates, which sit inside their units.

Macro clocks
------------

Of the macros' 34.372 mW of Liberty power, 33.057 mW is the internal power of their 11 clock pins (1.345 pJ a toggle in the fakeram Liberty, at the full clock rate), 1.160 mW their leakage, and the rest their other pins and output nets. The study prices a clock gated by the macro's access enable at the enable's duty.

.. list-table:: Macro clock pins gated by their access enables (clock pin power of run 15, estimates of run 17, mW)
   :header-rows: 1

   * - Macro
     - Pin
     - Clock
     - Enable
     - Enable duty
     - Clock pin power
     - Gated estimate
     - Saving
   * - g_pipeline[0].u_fft.u_transpose_ram.u_macro
     - clk
     - core_clk
     - ce_in
     - 0.5681
     - 3.195
     - 1.815
     - 1.380
   * - g_pipeline[1].u_fft.u_transpose_ram.u_macro
     - clk
     - core_clk
     - ce_in
     - 0.5681
     - 3.195
     - 1.815
     - 1.380
   * - g_pipeline[2].u_fft.u_transpose_ram.u_macro
     - clk
     - core_clk
     - ce_in
     - 0.5681
     - 3.195
     - 1.815
     - 1.380
   * - g_slot[0].u_tile_ram.u_macro
     - clk
     - core_clk
     - ce_in
     - 0.1894
     - 3.195
     - 0.605
     - 2.590
   * - g_slot[1].u_tile_ram.u_macro
     - clk
     - core_clk
     - ce_in
     - 0.1598
     - 3.195
     - 0.510
     - 2.684
   * - g_slot[2].u_tile_ram.u_macro
     - clk
     - core_clk
     - ce_in
     - 0.1630
     - 3.195
     - 0.521
     - 2.674
   * - g_slot[3].u_tile_ram.u_macro
     - clk
     - core_clk
     - ce_in
     - 0.1603
     - 3.195
     - 0.512
     - 2.683
   * - u_read_fifo.u_ram.u_macro
     - wclk
     - fabric_clk
     - wen_in
     - 0.1687
     - 2.152
     - 0.363
     - 1.789
   * - u_read_fifo.u_ram.u_macro
     - rclk
     - core_clk
     - ren_in
     - 0.1136
     - 3.195
     - 0.363
     - 2.832
   * - u_write_fifo.u_ram.u_macro
     - wclk
     - core_clk
     - wen_in
     - 0.0568
     - 3.195
     - 0.181
     - 3.013
   * - u_write_fifo.u_ram.u_macro
     - rclk
     - fabric_clk
     - ren_in
     - 0.0843
     - 2.152
     - 0.181
     - 1.970
   * - all
     -
     -
     -
     -
     - 33.057
     - 8.682
     - 24.375

A clock gate of release 2.0 takes 2.41 uW on ``core_clk`` and 1.06 uW on ``fabric_clk`` on average (run 15), so 11 new gates add about 0.03 mW. The 11 macro clock buffers (0.227 mW) are not in the saving.

Clock tree and registers
------------------------

.. list-table:: Clock tree and clock pins (run 15, with register clock pins fitted in run 17)
   :header-rows: 1

   * - Part
     - Cells or pins
     - mW
     - Share (%)
   * - clock tree (buffers and gates)
     - 722
     - 5.466
     - 5.7
   * - register clock pins (fit)
     - 12136
     - 10.488
     - 10.9
   * - macro clock pins (Liberty)
     - 11
     - 33.057
     - 34.4
   * - tree and clock pins
     -
     - 49.011
     - 51.0

The sign-off gives no power for a register's clock pin alone. For each register cell with 20 instances or more, the instances' internal power was fitted by least squares to a times the clock toggles plus b times the data toggles (D and Q together), with R squared between 0.985 and 0.999. ``SDFHx1_ASAP7_75t_L`` (11,648 registers) takes 0.609 fJ a clock toggle, so an ungated register on ``core_clk`` spends 1.45 uW on its clock pin alone.

.. list-table:: Registers by clock and gating (run 15, with clock pins fitted in run 17)
   :header-rows: 1

   * - Registers
     - Count
     - Power (mW)
     - Clock pins, fit (mW)
     - Share (%)
   * - core_clk, behind no gate
     - 6016
     - 12.917
     - 8.714
     - 13.4
   * - core_clk, behind a gate
     - 5196
     - 2.666
     - 1.460
     - 2.8
   * - fabric_clk, behind no gate
     - 302
     - 0.322
     - 0.296
     - 0.3
   * - fabric_clk, behind a gate
     - 622
     - 0.031
     - 0.018
     - 0.0
   * - all registers
     - 12136
     - 15.936
     - 10.488
     - 16.6

The widest registers behind no gate are the FFT butterflies' delay lines (384, 192 and 96 bits in each pipeline, 2,232 bits and 3.23 mW of clock pins in all), whose D pins toggle 0.27 to 0.46 times a cycle, and the RAMs' read registers (96 bits for each transpose RAM, 64 for each tile RAM and two-clock RAM, 672 bits and 0.94 mW of clock pins), at 0.08 to 0.34. Only 763 ungated bits toggle their D pin in fewer than 5% of the cycles, with 1.01 mW of clock pins. Among them are 19 groups of 8 bits or more, with 474 bits and 0.626 mW, and the first eight are listed here.

.. list-table:: Registers behind no gate that hold their data (run 15, with clock pins fitted in run 17)
   :header-rows: 1

   * - Register
     - Clock
     - Bits
     - Power (mW)
     - Clock pins, fit (mW)
     - D toggles per clock cycle
   * - u_candidate_test.tag_pipe
     - core_clk
     - 76
     - 0.119
     - 0.111
     - 0.0242
   * - u_descriptor_unit.held_data
     - core_clk
     - 64
     - 0.094
     - 0.093
     - 0.0002
   * - u_fusion.tag_pipe
     - core_clk
     - 60
     - 0.094
     - 0.087
     - 0.0423
   * - u_read_fifo.u_write_pointer_sync.stage
     - core_clk
     - 21
     - 0.033
     - 0.031
     - 0.0162
   * - u_write_fifo.u_read_pointer_sync.stage
     - core_clk
     - 21
     - 0.032
     - 0.031
     - 0.0081
   * - u_axi_read_master.burst_short
     - fabric_clk
     - 32
     - 0.032
     - 0.031
     - 0.0000
   * - u_axi_write_master.burst_short
     - fabric_clk
     - 32
     - 0.032
     - 0.031
     - 0.0000
   * - u_axi_write_master.burst_window_last
     - fabric_clk
     - 32
     - 0.032
     - 0.031
     - 0.0000

Gated clocks in the sign-off's power
------------------------------------

A register behind a gate takes internal power in proportion to the toggles of its own clock pin, not of the clock port. Each row is the quietest ``SDFHx1_ASAP7_75t_L`` behind the gate of lowest enable duty in its unit, set against the quietest one behind no gate on the same clock: ``g_pipeline[0].u_fft.g_stage[1].g_forward.u_stage.g_full.twiddle[0]`` on ``core_clk`` (1,490.4 nW) and ``u_axi_read_master.burst_short[0]`` on ``fabric_clk`` (1,010.6 nW), neither of which toggles its data.

.. list-table:: Registers behind gates with a low enable duty (run 15)
   :header-rows: 1

   * - Clock gate
     - Enable duty
     - Clock toggles/s
     - Data toggles/s
     - Toggle ratio
     - Internal (nW)
     - Power ratio
   * - u_descriptor_unit.g_config_gate[0]
     - 0.0009
     - 2.209e6
     - 0
     - 0.0009299
     - 2.304
     - 0.001546
   * - u_window_sequencer.g_slot[2].u_describe_gate
     - 0.0011
     - 2.661e6
     - 0
     - 0.00112
     - 1.672
     - 0.001122
   * - u_axi_read_master.u_request_gate
     - 0.0013
     - 2.159e6
     - 0
     - 0.001349
     - 1.354
     - 0.001339
   * - u_axi_write_master.u_request_gate
     - 0.0013
     - 2.159e6
     - 0
     - 0.001349
     - 1.369
     - 0.001355
   * - u_peak_tracker.u_result_gate
     - 0.0014
     - 3.464e6
     - 0
     - 0.001458
     - 2.174
     - 0.001458
   * - u_read_request.u_source_gate
     - 0.0014
     - 3.464e6
     - 0
     - 0.001458
     - 2.183
     - 0.001464
   * - u_write_request.u_source_gate
     - 0.0014
     - 3.464e6
     - 0
     - 0.001458
     - 2.180
     - 0.001463
   * - u_candidate_test.u_choice_gate
     - 0.0028
     - 6.626e6
     - 1.104e6
     - 0.00279
     - 4.754
     - 0.003189
   * - u_peak_refine.u_result_gate
     - 0.0046
     - 1.084e7
     - 3.163e6
     - 0.004565
     - 9.120
     - 0.006119
   * - u_fusion.u_current_lower_gate
     - 0.0294
     - 6.988e7
     - 1.362e8
     - 0.02942
     - 125.445
     - 0.08417
   * - u_window_function.u_cur_gate
     - 0.0578
     - 1.373e8
     - 6.205e7
     - 0.05782
     - 132.310
     - 0.08877
   * - u_write_fifo.u_write_pointer_gate
     - 0.0578
     - 1.373e8
     - 2.108e6
     - 0.05782
     - 83.748
     - 0.05619

Where the data stands still, the power ratio follows the toggle ratio (0.00112 to 0.00155 against 0.00093 to 0.00146). Where the data moves, its own power comes on top. A gated clock is counted at the rate at which it toggles, so a macro clock gated in release 2.1 will show in the sign-off's figure.

Leakage
-------

.. list-table:: Leakage at the TT corner (run 15)
   :header-rows: 1

   * - Class
     - Instances
     - Leakage (mW)
     - Share of leakage (%)
     - Share of power (%)
   * - LVT
     - 126494
     - 0.068
     - 5.4
     - 0.1
   * - SLVT
     - 4867
     - 0.024
     - 1.9
     - 0.0
   * - macros
     - 9
     - 1.160
     - 92.7
     - 1.2
   * - all
     - 131370
     - 1.252
     - 100.0
     - 1.3

The layout has no RVT cell. Moving every SLVT cell to its LVT twin would save about 0.022 mW (0.02% of the power), by the mean leakage of the LVT cells of the same name.

Conclusions
-----------

- Gating each macro clock by its access enable saves an estimated 24.4 mW (run 17, on run 15's activity): 10.6 mW at the tile RAMs, 9.6 mW at the two-clock RAMs and 4.1 mW at the transpose RAMs, whose chip enable is set in 57% of the cycles. Release 2.0's 96.1 mW would fall to about 71.8 mW with the new gates, 14.2 mW under the 86.0 mW goal. This change alone reaches the goal, and the tile and two-clock RAMs alone (20.2 mW) would reach it too.
- Registers behind no gate take 13.24 mW, 9.01 mW of it in their clock pins (fit), and 4,974 of the 6,318 lie in the FFT pipelines. The widest carry new data in most cycles, so a gate saves little on them. The ones that hold their data have only 1.01 mW of clock pin power in all, and the RAMs' read registers 0.94 mW. These are a reserve of about 1 to 2 mW, not needed for the goal.
- Leakage is 1.3% of the power, and 93% of it is the macros' fixed Liberty leakage. The standard cells leak 0.092 mW (0.1%), and moving every SLVT cell to LVT would save 0.022 mW. Leakage is not a measurable share, so a threshold class move is not worth making.
- The sign-off counts each gated clock at its own toggle rate, so the estimate above is what its power check will measure, to the extent that each gated macro clock toggles in exactly the cycles in which its enable is set.

Not run or unchecked
--------------------

A register's clock pin power is a least-squares fit to the sign-off's instance power, not read from the Liberty tables, and cells with fewer than 20 instances (17 registers) take the fit of all registers. The macro estimate rests on the fakeram Liberty's flat energy per clock toggle and the enables' duty in the workload. The cost of new gates is taken from the mean of release 2.0's gates, and the macro clock buffers are left as they are. The sign-off leaves glitch power out, and the 33.0 mW of allowances are fixed whatever the gating. Release 2.1's own power is judged by its sign-off (runs 18 and 19).
