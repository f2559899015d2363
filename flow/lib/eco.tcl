source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set mode $::env(MODE)

read_db $build_dir/$::env(INPUT).odb
set ::clock_tree_built 1
read_constraints constraints/$level.$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_slack $build_dir/$::env(STAGE).before.rpt

# only the nets of new, resized or moved cells are routed again
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
foreach step $::env(STEPS) {
  switch $step {
    setup { repair_timing -setup -setup_margin 5 -skip_gate_cloning }
    hold { repair_timing -hold -hold_margin 5 -allow_setup_violations }
  }
}
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 70 "[dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build_dir/$::env(STAGE)_drc.rpt \
  -verbose 1
global_connect
write_db $build_dir/$::env(STAGE).odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_slack $build_dir/$::env(STAGE).rpt
