source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

read_db $build_dir/floorplan.odb
read_constraints constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set start [clock seconds]
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

utl::info FLW 40 "global placement took [expr {[clock seconds] - $start}] s"
if {[file exists $::env(FLOW_DIR)/$level/column.tcl]} {
  source $::env(FLOW_DIR)/$level/column.tcl
}

# a level with early input groups keeps each group in one run of a chain
set segments {}
if {[file exists $::env(FLOW_DIR)/$level/early_groups.tcl]} {
  source $::env(FLOW_DIR)/$level/early_groups.tcl
  set segments [early_scan_segments]
}
stitch_scan_chains $chain_count $chain_first_port $build_dir/scan_chains.tsv $segments

# repair only where the level's setup asks for it
if {[info exists repair_at_placement] && $repair_at_placement} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup
  global_connect
}

# Input ports take their buffer now, so that hold repair puts its cells behind it. A partition's scan input
# had a hold cell as its first cell, and a long top-level wire into it cost 879 ps in flat timing.
source $::env(FLOW_DIR)/lib/ports.tcl
buffer_bare_inputs BUFx4_ASAP7_75t_R
detailed_placement
write_db $build_dir/placed.odb
write_verilog $build_dir/placed.v
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
check_constraints $build_dir/check_setup.rpt
report_clock_slack $build_dir/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $build_dir/place_paths.rpt
report_design_area
