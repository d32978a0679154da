# Tuxford-SRU clocks and ports

# Times are in ps and loads in fF, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Edges at every clock pin within the kit's 60 ps for a clock tree, at every corner
set_max_transition -clock_path 60 [all_clocks]

# Crossings between the two clocks go through synchronizers, Gray pointers and held payloads only.
# Bound each crossing, latency aside, by the shorter of the two functional periods, and drop its hold check,
# which has no meaning between asynchronous clocks. A synchronizer has its full resolution time only when the
# path is shorter than a period of the clock that it enters, and a Gray pointer stays coherent only while the
# skew between its bits is below the time between two of its changes, one period of the clock that launches
# it. The shorter period meets both, in both directions.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Test controls
if {$mode eq "func"} {
  # Functional use holds test_mode and scan_en at 0, so the reset synchronizers are in the path and no flop shifts.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
  # Scan shift holds test_mode and scan_en at 1, so the reset inputs act directly and every chain shifts.
  set_case_analysis 1 [get_ports {test_mode scan_en}]

  # Both resets are held inactive while the chains shift. Acting directly in test mode, a reset would otherwise
  # reach the other clock's domain and the handshake outputs within a bound that a fifth of the shift period
  # at the port already exceeds.
  set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
}

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]

# Budgets count from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set core_test [expr {0.2 * $core_period}]
set fabric_test [expr {0.2 * $fabric_period}]

# Descriptor port
set desc_inputs [get_ports {desc_valid desc_data*}]
set desc_outputs [get_ports {desc_ready desc_done desc_error}]
set_input_delay {*}$core_outside -max $desc_budget $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max $desc_budget $desc_outputs
set_output_delay {*}$core_outside -min 0 $desc_outputs

# AXI read and write masters
set axi_inputs [get_ports {axi_rd_arready axi_rd_rdata* axi_rd_rresp* axi_rd_rlast axi_rd_rvalid
                           axi_wr_awready axi_wr_wready axi_wr_bresp* axi_wr_bvalid}]
set axi_outputs [get_ports {axi_rd_araddr* axi_rd_arlen* axi_rd_arsize* axi_rd_arburst* axi_rd_arvalid axi_rd_rready
                            axi_wr_awaddr* axi_wr_awlen* axi_wr_awsize* axi_wr_awburst* axi_wr_awvalid
                            axi_wr_wdata* axi_wr_wstrb* axi_wr_wlast axi_wr_wvalid axi_wr_bready}]
set_input_delay {*}$fabric_outside -max $axi_budget $axi_inputs
set_input_delay {*}$fabric_outside -min 0 $axi_inputs
set_output_delay {*}$fabric_outside -max $axi_budget $axi_outputs
set_output_delay {*}$fabric_outside -min 0 $axi_outputs

# Scan chains 0 to 13 shift on core_clk, 14 and 15 on fabric_clk
set core_scan_in {}
set core_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [expr {$chain < 14 ? "core" : "fabric"}]
  lappend ${domain}_scan_in "scan_in\[$chain\]"
  lappend ${domain}_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_test [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_test [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max $fabric_test [get_ports $fabric_scan_in]
set_input_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric_outside -max $fabric_test [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_out]

# Test controls reach both clock domains
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max $core_test $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$fabric_outside -max $fabric_test -add_delay $test_inputs
set_input_delay {*}$fabric_outside -min 0 -add_delay $test_inputs

# Resets
if {$mode eq "func"} {
  # In functional use both resets are asserted asynchronously and released through their synchronizers.
  # Bound them as the crossings are, by the period of the domain that each path enters, and drop the hold check,
  # which the synchronizers make safe. The fabric reset reaches the five AXI handshake outputs (fabric_clk) and
  # the core reset reaches desc_ready (core_clk) with no register between, so these bounds time those paths too.
  set_max_delay $core_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] -to [get_clocks core_clk]
  set_max_delay $fabric_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] \
    -to [get_clocks fabric_clk]
  set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

  # The reset delays count from the clock source, not from the mean arrival. The bound above ignores latency
  # at its far end, and latency at the port alone would leave a reset too little time for the handshake outputs.
  set_input_delay -clock core_clk -max $core_test [get_ports core_rst_n]
  set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
  set_input_delay -clock fabric_clk -max $fabric_test [get_ports fabric_rst_n]
  set_input_delay -clock fabric_clk -min 0 [get_ports fabric_rst_n]
} else {
  set_input_delay {*}$core_outside -max $core_test [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  set_input_delay {*}$fabric_outside -max $fabric_test [get_ports fabric_rst_n]
  set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]
}
