# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin. The synchronizer stages (DFFASRHQN) keep their
# asynchronous reset and stay out of the chains. SI takes the D net until the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])(_ASAP7_75t_\w+)$} $name -> edge drive flavor]} {
    set twin [$db findMaster SDF${edge}x${drive}${flavor}]
    set instance_name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $instance_name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm SI] connect $data
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm QN] connect $output
    incr swapped
  } elseif {[string match DFFASRHQN* $name]} {
    incr kept
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    error "scan: [$inst getName] is a $name, which has no scan twin"
  }
}
puts "scan: $swapped flops swapped for scan flops, $kept synchronizer stages kept"

write_def $::env(RESULTS_DIR)/2_1_floorplan.def
