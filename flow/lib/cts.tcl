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

# The divider's clock registers and the clock muxes' test inputs take the clock from one buffer on the root,
# ahead of the tree, so that the divided clocks reach their registers about when clk_1g reaches its own, in
# both modes. The tree builder balances them as ordinary leaves otherwise, and the divided trees then run
# 250 ps late. The buffer gives the four pins a sharp edge of their own (on the root net itself they saw
# 85 ps of slew) and makes them leaves of a built tree.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk_1g] getNet]
set divider_pins {}
foreach inst [$block getInsts] {
  if {[string match *u_divider.clock_count* [$inst getName]]} {
    lappend divider_pins [$inst findITerm CLK]
  } elseif {[string match *u_divider.u_mux_*.u_mux [$inst getName]]} {
    lappend divider_pins [$inst findITerm B1]
  }
}
if {[llength $divider_pins] > 0} {
  set x 0
  set y 0
  foreach pin $divider_pins {
    set location [[$pin getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_divider]
  $buffer setLocation [expr {$x / [llength $divider_pins]}] [expr {$y / [llength $divider_pins]}]
  $buffer setPlacementStatus PLACED
  set divider_net [odb::dbNet_create $block clknet_divider]
  $divider_net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $divider_net
  foreach pin $divider_pins {
    $pin disconnect
    $pin connect $divider_net
    utl::info FLW 63 "[[$pin getInst] getName] takes the clock from the root through clkbuf_divider"
  }
}

# Each divided clock leaves its register through an INVx1 into the clock mux, and the 250 MHz mux also drives
# the forwarded tx_clk port. Their edges were 220 to 270 ps slow, and the divided trees ran 300 ps behind
# clk_1g's. The inverters are enlarged, and the port gets a clock buffer of its own.
set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_R]
foreach mux [$block getInsts] {
  if {![string match *u_divider.u_mux_*.u_mux [$mux getName]]} {
    continue
  }
  foreach iterm [[[$mux findITerm A1] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster $inverter
      utl::info FLW 64 "[[$iterm getInst] getName] ahead of [$mux getName] is now [$inverter getName]"
    }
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
