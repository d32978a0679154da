# Static drop of a placed candidate

set supply_volts 0.7
set out $::env(IR_MAP_DIR)
puts "ir map: [file tail $::env(IR_MAP_DEF)] at $::env(IR_MAP_SDC)"

# Typical libraries, as the drop is judged at the typical corner, with the macros' typical view
define_corners typical
foreach lib "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)" {
  read_liberty -corner typical $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IR_MAP_DEF)
read_sdc $::env(IR_MAP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Sheet and via resistances of the seven-layer RC rules, in place of the technology LEF's
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# Activity on every input and register output, scaled so that the power equals the workload's figure
set_power_activity -global -activity $::env(IR_MAP_ACTIVITY)
set_power_activity -input -activity $::env(IR_MAP_ACTIVITY)
set_power_activity -input_port core_clk -activity 2
set_power_activity -input_port fabric_clk -activity 2
report_power -corner typical > $out/power.rpt
puts [exec grep -E "^(Macro|Total)" $out/power.rpt]

# Each macro draws its Liberty power and the specification's allowance on top
set allowance_mw {fakeram_256x128 6.0 fakeram_256x64 3.0 fakeregfile_64x64 1.5}
set macro_watts 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $allowance_mw $master]} continue
  set name [$inst getName]
  set liberty [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
  set watts [expr {$liberty + 1e-3 * [dict get $allowance_mw $master]}]
  set_pdnsim_inst_power -inst $name -power $watts -corner typical
  set macro_watts [expr {$macro_watts + $watts}]
}
puts [format "ir map: macros draw %.1f mW with their allowances" [expr {1e3 * $macro_watts}]]

# Drop of each rail, fed at the grid's edge points
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}] -corner typical
  analyze_power_grid -net $net -corner typical -vsrc $::env(IR_MAP_VSRC).$net.vsrc \
    -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}
