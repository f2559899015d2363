source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_db $build_dir/placed.odb
read_constraints constraints/$level.func.sdc

# a forwarded clock shares its net with the clock it forwards, which stops the tree builder
foreach clock [all_clocks] {
  if {[string match tx*_clk [get_name $clock]]} {
    delete_generated_clock $clock
  }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# the platform's clock wire is priced at M1's resistance, the tree runs on M5 and above
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set clock_buffer BUFx12_ASAP7_75t_L
set start [clock seconds]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets

# a level's own trunk balancing, where it has one
if {[file exists $::env(FLOW_DIR)/$level/cts_balance.tcl]} {
  source $::env(FLOW_DIR)/$level/cts_balance.tcl
}

# The divider's clock registers and the clock muxes' test inputs take the clock at the root, ahead of the tree,
# so that the divided clocks reach their registers about when clk_1g reaches its own, in both modes. The tree
# builder balances them as ordinary leaves otherwise, and the divided trees then run 250 ps late.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk_1g] getNet]
foreach inst [$block getInsts] {
  set clock_pin NULL
  if {[string match *u_divider.clock_count* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
  } elseif {[string match *u_divider.u_mux_*.u_mux [$inst getName]]} {
    set clock_pin [$inst findITerm B1]
  }
  if {$clock_pin ne "NULL"} {
    $clock_pin disconnect
    $clock_pin connect $root_net
    utl::info FLW 63 "[$inst getName] takes the clock from the root"
  }
}
detailed_placement
check_placement
utl::info FLW 60 "clock tree took [expr {[clock seconds] - $start}] s"

global_connect
check_supplies
write_db $build_dir/cts_tree.odb

estimate_parasitics -placement
report_clock_skew -setup > $build_dir/cts_skew.rpt
report_clock_latency -include_internal_latency > $build_dir/cts_latency.rpt
report_clock_slack $build_dir/cts_tree_slack.rpt
