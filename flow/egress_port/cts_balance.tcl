# clk_1g against the divided clocks, after the tree
#
# The divided trees start behind the divider's register and clock mux, so the tree builder's clk_1g registers
# came 100 to 250 ps ahead of the clk_500 and clk_250 registers that they exchange data with, and every such
# path took hold buffers. A chain of clock buffers between the clk_1g pin and the clk_1g tree, with the
# divider's registers and the muxes' test inputs left ahead of it, brings the mean clk_1g register to the mean
# clk_500 register. In shift mode the clock muxes pass clk_1g and the divider's delay drops out, so each mux's
# test input gets a chain of the same buffers for that delay. The divider's own clock buffer (clkbuf_divider)
# stays ahead of the chain.

proc balance_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 142 "[get_full_name $pin] has no clock arrival"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc balance_means {} {
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 1 > /dev/null
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [string match *u_divider.clock_count* [get_full_name $pin]]} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    dict incr counts $clock
    if {![dict exists $sums $clock]} {
      dict set sums $clock 0.0
    }
    dict set sums $clock [expr {[dict get $sums $clock] + [balance_arrival $pin]}]
  }
  set means [dict create]
  dict for {clock sum} $sums {
    dict set means $clock [expr {$sum / [dict get $counts $clock]}]
    utl::info FLW 143 [format "%s: %d registers at %.1f ps mean" $clock [dict get $counts $clock] [dict get $means $clock]]
  }
  return $means
}

# a chain of count clock buffers ahead of the given sinks, fed from net
proc balance_chain {net sinks count name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
}

set buffer_delay 24.5
set block [ord::get_db_block]
set means [balance_means]
set entry_count [expr {int(round(([dict get $means clk_500] - [dict get $means clk_1g]) / $buffer_delay))}]
if {$entry_count > 0} {
  set root_net [[$block findBTerm clk_1g] getNet]
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {![string match *u_divider.* [[$iterm getInst] getName]] && [[$iterm getInst] getName] ne "clkbuf_divider"} {
      lappend sinks $iterm
    }
  }
  set box [[lindex [[$block findBTerm clk_1g] getBPins] 0] getBBox]
  balance_chain $root_net $sinks $entry_count clkpad_entry [list [$box xMin] [expr {[$box yMin] - 3000}]]
}
utl::info FLW 144 "$entry_count clock buffers between the clk_1g pin and its tree"
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 > /dev/null

foreach mux [$block getInsts] {
  if {![string match *u_divider.u_mux_*.u_mux [$mux getName]]} {
    continue
  }
  set test_input [$mux findITerm B1]
  set function_input [$mux findITerm A1]
  set lag [expr {[balance_arrival [get_pins [$mux getName]/A1]] - [balance_arrival [get_pins [$mux getName]/B1]]}]
  set count [expr {int(round($lag / $buffer_delay))}]
  if {$count > 0} {
    set name [string map {u_divider.u_mux_ clkpad_test_ .u_mux ""} [$mux getName]]
    # at the clock entry with the divider's buffer, since the mux may be legalised away from it
    set box [[lindex [[$block findBTerm clk_1g] getBPins] 0] getBBox]
    balance_chain [$test_input getNet] [list $test_input] $count $name [list [$box xMax] [expr {[$box yMin] - 3000}]]
  }
  utl::info FLW 145 [format "%s: %d clock buffers on the test input for the divider's %.1f ps" [$mux getName] $count $lag]
}
balance_means
