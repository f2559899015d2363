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
if {[file exists $::env(FLOW_DIR)/$level/cts_prepare.tcl]} {
  source $::env(FLOW_DIR)/$level/cts_prepare.tcl
}

set start [clock seconds]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets

# The divider's clock registers and the clock muxes' test inputs take the clock from the clk_1g pin's own
# net, ahead of the tree, so that the divided clocks start as early as they can. The tree builder balances
# them as ordinary leaves otherwise, and the divided trees then run 250 ps late.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk_1g] getNet]
foreach inst [$block getInsts] {
  if {[string match *u_divider.clock_count* [$inst getName]]} {
    set pin [$inst findITerm CLK]
  } elseif {[string match *u_divider.u_mux_*.u_mux [$inst getName]]} {
    set pin [$inst findITerm B1]
  } else {
    continue
  }
  $pin disconnect
  $pin connect $root_net
  utl::info FLW 63 "[$inst getName] takes the clock from the clk_1g pin"
}

# the 250 MHz clock mux also drives the forwarded tx_clk port, which gets a clock buffer of its own
foreach mux [$block getInsts] {
  if {![string match *u_divider.u_mux_*.u_mux [$mux getName]]} {
    continue
  }
  set clock_net [[$mux findITerm Y] getNet]
  foreach port [$clock_net getBTerms] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_port_[$port getName]]
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block clknet_port_[$port getName]]
    $port_net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    $port disconnect
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    utl::info FLW 65 "[$port getName] is driven by [$buffer getName]"
  }
}

# a level's own trunk balancing, where it has one
if {[file exists $::env(FLOW_DIR)/$level/cts_balance.tcl]} {
  source $::env(FLOW_DIR)/$level/cts_balance.tcl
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
