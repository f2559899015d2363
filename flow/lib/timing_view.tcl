source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}

# before the tree the view would take the unbuffered clock net as its clock tree path
set ::clock_tree_built $tree_built
read_constraints constraints/$level.view.sdc
source $platform_dir/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/$level.$corner.lib

# forwarded clocks leave the view through one combinational clock arc each: the partition's tx_clk
source $::env(FLOW_DIR)/lib/forwarded_clock.tcl
set forwarded_clocks [dict get {egress_port {tx_clk clk_1g} banteng {}} $level]
foreach {pin_name clock_name} $forwarded_clocks {
  combine_forwarded_clock_arcs $build_dir/$level.$corner.lib $pin_name $clock_name
}
