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

# Points for a feed's repeaters, evenly along a path from the driver to the loads' middle that stays off the
# macros and partitions. On the straight line, clksplit_2's repeater (release 1.1 attempt 3) fell inside port 1,
# the legaliser took it 168 um from its driver to the memory column, and the feed's first net carried 50.4 fF
# at 0.32 ns of slew: the repeater then took 138 ps, and the clk_reg registers behind it missed hold by 18.6 ps
# at FF. The straight line is tried first, then the two L-shaped paths (across, then along; and the reverse).
proc point_is_free {x y} {
  set halo 1000
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $halo && $x <= $x1 + $halo && $y >= $y0 - $halo && $y <= $y1 + $halo} {
      return 0
    }
  }
  return 1
}

proc feed_points {x0 y0 x1 y1 count name} {
  if {$count == 0} {
    return {}
  }
  set across [expr {abs($x1 - $x0)}]
  set along [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  set length [expr {$across + $along}]
  foreach shape {straight x_first y_first} {
    set points {}
    set free 1
    for {set step 1} {$step <= $count} {incr step} {
      set fraction [expr {double($step) / ($count + 1)}]
      set s [expr {$length * $fraction}]
      switch $shape {
        straight {
          set x [expr {int($x0 + ($x1 - $x0) * $fraction)}]
          set y [expr {int($y0 + ($y1 - $y0) * $fraction)}]
        }
        x_first {
          if {$s <= $across} {
            set x [expr {int($x0 + $sx * $s)}]
            set y $y0
          } else {
            set x $x1
            set y [expr {int($y0 + $sy * ($s - $across))}]
          }
        }
        y_first {
          if {$s <= $along} {
            set x $x0
            set y [expr {int($y0 + $sy * $s)}]
          } else {
            set x [expr {int($x0 + $sx * ($s - $along))}]
            set y $y1
          }
        }
      }
      if {![point_is_free $x $y]} {
        set free 0
      }
      lappend points [list $x $y]
    }
    if {$free} {
      utl::info FLW 175 "$name: feed repeaters on the $shape path"
      return $points
    }
  }
  utl::warn FLW 176 "$name: every path to the loads crosses a macro; repeaters on the straight line"
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    lappend points [list [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]]
  }
  return $points
}

set ::macro_boxes {}
set ::feed_splits {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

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
    [$buffer findITerm Y] connect $load_net

    # The feed to the new buffer is as long as the loads were far: at the top, clksplit_2 took the clk_reg
    # memories' clock 167 um from the band at 0.348 ns of slew at SS. Such a feed gets repeaters at most 100 um
    # apart.
    set middle_x [expr {$sum_x / [llength $loads]}]
    set middle_y [expr {$sum_y / [llength $loads]}]
    set feed [expr {abs($middle_x - $driver_x) + abs($middle_y - $driver_y)}]
    set repeaters [expr {max(0, int(ceil($feed / 100000.0)) - 1)}]
    set input $net
    for {set step 1} {$step <= $repeaters} {incr step} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      set repeater [odb::dbInst_create $block $master ${name}_feed_$step]
      $repeater setLocation [expr {int($driver_x + ($middle_x - $driver_x) * $fraction)}] \
        [expr {int($driver_y + ($middle_y - $driver_y) * $fraction)}]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $input
      set input [odb::dbNet_create $block ${name}_feed_${step}_net]
      $input setSigType CLOCK
      [$repeater findITerm Y] connect $input
    }
    if {$repeaters > 0} {
      lappend ::feed_splits [list $name $repeaters]
    }
    [$buffer findITerm A] connect $input
    utl::info FLW 66 [format "%s: %d loads up to %.0f um from its driver take %s at their middle, %d repeaters before it" \
      [$net getName] [llength $loads] [expr {$far / 1000.0}] $name $repeaters]
    incr split
  }
  return $split
}
if {[file exists $::env(FLOW_DIR)/$level/cts_prepare.tcl]} {
  source $::env(FLOW_DIR)/$level/cts_prepare.tcl
}

# The memories' clock pins leave the tree builder, which gave them a tree of their own: at the top, the
# register files' write clock came over one 97 fF net at 0.22 ns of slew, 98 ps of it wire, and missed hold
# at FF. They are hung on the register tree below, beside its leaf buffers.
set block [ord::get_db_block]
set memory_clock_pins {}
report_checks -path_delay max -group_path_count 1 > /dev/null
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $hardened_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ne "NULL" && [sta::is_clock $pin]} {
      lappend memory_clock_pins [list $iterm [[$iterm getNet] getName]]
    }
  }
}
foreach entry $memory_clock_pins {
  [lindex $entry 0] disconnect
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

# Each group of memory clock pins within 40 um of each other gets a clock buffer beside it, fed from the net one
# level above the nearest leaf buffer of the same tree, so that the memories take their clock one buffer ahead
# of the registers over a short wire. The memories' view holds 50 ps of hold time at every corner: with the
# registers' latency, the partition's banks took 359 hold buffers at FF and the top's packet-number memory 322.
source $::env(FLOW_DIR)/lib/fanout_tree.tcl
proc tree_leaf_buffers {root_net} {
  set leaves {}
  set queue [list $root_net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend queue $output
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

proc hang_memory_clocks {entries} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set ::fanout_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::fanout_macro_boxes [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
        [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
    }
  }
  set by_net [dict create]
  foreach entry $entries {
    lassign $entry iterm net_name
    set box [$iterm getBBox]
    dict lappend by_net $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set index 0
  dict for {net_name pins} $by_net {
    set root [$block findNet $net_name]
    set leaves [tree_leaf_buffers $root]
    set groups {}
    set group {}
    foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
      if {[llength $group] > 0} {
        lassign [lindex $group 0] x y
        if {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y) > 40000 || [llength $group] == 2} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $pin
    }
    lappend groups $group
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        incr sum_x [lindex $pin 0]
        incr sum_y [lindex $pin 1]
      }
      lassign [fanout_legal_point [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
      set parent $root
      set nearest ""
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set parent [[$leaf findITerm A] getNet]
        }
      }
      foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set parent [[[$iterm getInst] findITerm A] getNet]
          break
        }
      }
      set buffer [odb::dbInst_create $block $master clkbuf_memory_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_memory_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      foreach pin $group {
        [lindex $pin 2] connect $net
      }
      utl::info FLW 68 [format "clkbuf_memory_%d drives %s from %s, %.0f um from its leaf buffer" $index \
        [join [lmap pin $group {[[lindex $pin 2] getInst] getName}]] [$parent getName] \
        [expr {$nearest eq "" ? 0 : $nearest / 1000.0}]]
      incr index
    }
  }
  return $index
}
if {[llength $memory_clock_pins] > 0} {
  utl::info FLW 69 "[hang_memory_clocks $memory_clock_pins] clock buffers for [llength $memory_clock_pins] memory clock pins"
}

utl::info FLW 67 "[split_long_clock_nets 150] long clock nets split ahead of balancing"

# a level's own trunk balancing, where it has one
if {[file exists $::env(FLOW_DIR)/$level/cts_balance.tcl]} {
  source $::env(FLOW_DIR)/$level/cts_balance.tcl
}
utl::info FLW 67 "[split_long_clock_nets 150] long clock nets split after balancing"

detailed_placement
check_placement
# The repeaters go where the split left them only once the driver and the split buffer stand on legal sites:
# before legalisation either can lie over a partition, and every path between them then crosses one.
proc place_feed_repeaters {} {
  set block [ord::get_db_block]
  set placed {}
  foreach split $::feed_splits {
    lassign $split name count
    set first [$block findInst ${name}_feed_1]
    set buffer [$block findInst $name]
    if {$first eq "NULL" || $buffer eq "NULL"} {
      utl::error FLW 179 "$name or its first feed repeater is gone before the repeaters are placed"
    }
    set driver ""
    foreach iterm [[[$first findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 179 "${name}_feed_1 has no driver"
    }
    set box [$driver getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set box [$buffer getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set step 0
    foreach point [feed_points $x0 $y0 $x1 $y1 $count $name] {
      incr step
      set repeater [$block findInst ${name}_feed_$step]
      lassign $point x y
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      lappend placed [list ${name}_feed_$step $x $y]
    }
  }
  return $placed
}
set feed_repeaters [place_feed_repeaters]
if {[llength $feed_repeaters] > 0} {
  detailed_placement
  check_placement
}
# a feed repeater that the legaliser moved far from its point lengthens the feed net that it was to halve
foreach entry $feed_repeaters {
  lassign $entry name x y
  lassign [[[ord::get_db_block] findInst $name] getLocation] px py
  set moved [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]
  if {$moved > 10} {
    utl::warn FLW 177 [format "%s moved %.1f um from its point in legalisation" $name $moved]
  } else {
    utl::info FLW 178 [format "%s placed %.1f um from its point" $name $moved]
  }
}
utl::info FLW 60 "clock tree took [expr {[clock seconds] - $start}] s"

global_connect
check_supplies
write_db $build_dir/cts_tree.odb

estimate_parasitics -placement
report_clock_skew -setup > $build_dir/cts_skew.rpt
report_clock_latency -include_internal_latency > $build_dir/cts_latency.rpt
report_clock_slack $build_dir/cts_tree_slack.rpt
