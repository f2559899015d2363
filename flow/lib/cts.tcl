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

# A tree net whose driver stands far from its loads: at the top, the tree builder's clk_reg buffer in the band
# drove 14 leaf buffers in the memory column 170 um away at 0.596 ns of slew. Such a net gets a clock buffer
# at the middle of its loads. The level's own trunk is left as it is drawn. Nets up to 150 um, such as the
# partition's from its clock entry to the clock muxes that the tree builder moves to their trees, stay whole:
# a buffer there would add its delay to the divided clocks after balancing.
proc split_long_clock_nets {limit_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [string match clktrunk_* [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
      incr sum_x $x
      incr sum_y $y
    }
    if {$far <= $limit_um * 1000} {
      continue
    }
    set index 0
    while {[$block findInst clksplit_$index] ne "NULL"} {
      incr index
    }
    set name clksplit_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    set load_net [odb::dbNet_create $block ${name}_net]
    $load_net setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    utl::info FLW 66 [format "%s: %d loads up to %.0f um from its driver take %s at their middle" \
      [$net getName] [llength $loads] [expr {$far / 1000.0}] $name]
    incr split
  }
  return $split
}
if {[file exists $::env(FLOW_DIR)/$level/cts_prepare.tcl]} {
  source $::env(FLOW_DIR)/$level/cts_prepare.tcl
}

set start [clock seconds]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets

# The divider's clock registers and the clock muxes' test inputs take the clock from one clock buffer of their
# own at the clk_1g pin, ahead of the tree, so that the divided clocks start as early as they can. The tree
# builder balances them as ordinary leaves otherwise, and the divided trees then run 250 ps late. Straight on
# the pin's net, with no buffer between, they had no tree and a clock-pin slew over the limit.
set block [ord::get_db_block]
set divider_pins {}
foreach inst [$block getInsts] {
  if {[string match *u_divider.clock_count* [$inst getName]]} {
    lappend divider_pins [$inst findITerm CLK]
  } elseif {[string match *u_divider.u_mux_*.u_mux [$inst getName]]} {
    lappend divider_pins [$inst findITerm B1]
  }
}
if {[llength $divider_pins] > 0} {
  set root_net [[$block findBTerm clk_1g] getNet]
  set entry [[lindex [[$block findBTerm clk_1g] getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_divider]
  $buffer setLocation [expr {([$entry xMin] + [$entry xMax]) / 2}] [expr {[$entry yMin] - 3000}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  set divider_net [odb::dbNet_create $block clknet_divider]
  $divider_net setSigType CLOCK
  [$buffer findITerm Y] connect $divider_net
  foreach pin $divider_pins {
    $pin disconnect
    $pin connect $divider_net
    utl::info FLW 63 "[[$pin getInst] getName] takes the clock from clkbuf_divider at the clk_1g pin"
  }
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

utl::info FLW 67 "[split_long_clock_nets 150] long clock nets split ahead of balancing"

# a level's own trunk balancing, where it has one
if {[file exists $::env(FLOW_DIR)/$level/cts_balance.tcl]} {
  source $::env(FLOW_DIR)/$level/cts_balance.tcl
}
utl::info FLW 67 "[split_long_clock_nets 150] long clock nets split after balancing"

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
