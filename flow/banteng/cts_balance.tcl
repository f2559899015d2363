# Trunk balancing at the top, sourced by the clock tree stage once the tree is built.
#
# The partitions' registers see clk_1g at their pin's arrival plus the latency inside the partition, which the
# partition's timing view gives as its clock pin's max_clock_tree_path. The tree builder balances every branch
# of clk_1g (the ungated registers and each clock gate's registers) to the latest of them, with chains of delay
# buffers ahead of the branches, and so puts most of the top's registers later than the partitions' own.
# This step takes delay buffers out of each branch's own chain until the branch's mean arrival at the slow
# corner is as near as it can come to the partitions' mean, which is the latency the views give.

# midway between the early and the late arrival, as the view's mean register latency is taken without derates
proc balance_rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set sum 0.0
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      utl::error FLW 70 "[get_full_name $pin] has no clock arrival"
    }
    set sum [expr {$sum + [$path arrival] * 1e12}]
  }
  return [expr {$sum / 2}]
}

# the partition's internal clock latency: the mean over its registers, which its view gives in a comment; the
# view's max_clock_tree_path is its latest register, 20 ps later
proc balance_internal_latency {lib_file} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  if {![regexp {/\* mean clk_1g register latency: ([-0-9.]+) \*/} $text -> value]} {
    utl::error FLW 71 "$lib_file gives no mean clk_1g register latency"
  }
  return $value
}

# the branch a sink belongs to: the clock gate or port that drives its clock through buffers only, and the
# delay buffers on the way
proc balance_branch_of {iterm} {
  set delay_buffers {}
  while 1 {
    set net [$iterm getNet]
    set driver ""
    foreach each [$net getITerms] {
      if {[$each isOutputSignal]} {
        set driver $each
      }
    }
    if {$driver eq ""} {
      return [list [[lindex [$net getBTerms] 0] getName] $delay_buffers]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list [$inst getName] $delay_buffers]
    }
    if {[string match delaybuf* [$inst getName]]} {
      lappend delay_buffers [$inst getName]
    }
    set iterm [$inst findITerm A]
  }
}

proc balance_branches {clock_name partition_pins internal} {
  report_checks -path_delay min_max -group_path_count 1 > /dev/null

  set partition_arrivals {}
  foreach pin $partition_pins {
    lappend partition_arrivals [expr {[balance_rise_arrival $pin] + $internal}]
    utl::info FLW 79 [format "%s: clock at %.1f ps, its registers at %.1f ps" [get_full_name $pin] \
      [balance_rise_arrival $pin] [lindex $partition_arrivals end]]
  }
  set target [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]

  # Registers and latches of the clock by branch, and the sinks that each delay buffer serves: a clock
  # gate's own clock path shifts its whole branch, and the ungated registers share the chain at their root.
  set arrivals [dict create]
  set paths [dict create]
  set gate_paths [dict create]
  set leaf_arrivals [dict create]
  set users [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|DLL|ICG)} $master]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    lassign [balance_branch_of [$inst findITerm CLK]] branch delay_buffers
    if {[string match ICG* $master]} {
      set user [$inst getName]
      dict set gate_paths $user $delay_buffers
    } else {
      set user $branch
      set arrival [balance_rise_arrival $pin]
      dict lappend arrivals $branch $arrival
      dict lappend leaf_arrivals $branch [[[$inst findITerm CLK] getNet] getName] $arrival
      if {![dict exists $paths $branch]} {
        dict set paths $branch $delay_buffers
      } else {
        set common {}
        foreach name [dict get $paths $branch] {
          if {$name in $delay_buffers} {
            lappend common $name
          }
        }
        dict set paths $branch $common
      }
    }
    foreach name $delay_buffers {
      dict set users $name $user 1
    }
  }

  # each branch's lateness against the partitions, by the latest of its leaf nets, since the padding that
  # follows can only delay the others
  set excess [dict create]
  dict for {branch values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set latest 0.0
    foreach {net net_values} [dict get $leaf_arrivals $branch] {
      dict lappend by_net $net $net_values
    }
    dict for {net net_values} $by_net {
      set latest [expr {max($latest, [tcl::mathop::+ {*}$net_values] / [llength $net_values])}]
    }
    unset by_net
    dict set excess $branch [expr {$latest - $target}]
    utl::info FLW 72 [format "%s branch %s: %d registers at %.0f ps mean, latest leaf net at %.0f ps, against %.0f ps" \
      $clock_name $branch [llength $values] $mean $latest $target]
  }

  # A delay buffer goes when every branch that it serves is late by more than half its delay, and it serves
  # each of them whole. Buffers that serve several branches are taken first, since they move all of them.
  set ranked {}
  dict for {name served} $users {
    lappend ranked [list [dict size $served] $name]
  }
  set removed {}
  foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]] {
    set name [lindex $entry 1]
    set served [dict keys [dict get $users $name]]
    set delay [expr {[balance_rise_arrival [get_pins $name/Y]] - [balance_rise_arrival [get_pins $name/A]]}]
    set removable 1
    foreach branch $served {
      if {![dict exists $excess $branch] || [dict get $excess $branch] < $delay / 2.0} {
        set removable 0
        continue
      }
      # only a buffer that every register of the branch passes moves the branch as a whole
      set whole [expr {[dict exists $paths $branch] && $name in [dict get $paths $branch]}]
      if {!$whole && !([dict exists $gate_paths $branch] && $name in [dict get $gate_paths $branch])} {
        set removable 0
      }
    }
    if {!$removable} {
      continue
    }
    foreach branch $served {
      dict set excess $branch [expr {[dict get $excess $branch] - $delay}]
    }
    lappend removed $name
  }
  dict for {branch late} $excess {
    utl::info FLW 77 [format "%s branch %s: %.0f ps from the partitions' mean once balanced" $clock_name $branch $late]
  }
  # remove_buffers with no names strips every buffer in the design, the clock tree too
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  return [list $target [llength $removed]]
}

# The tree builder's leaf nets can lie 200 ps apart within one branch, where repair_clock_nets buffered
# the long wires of some subtrees and not others. Each subtree whose latest sink is early by more than half
# a buffer gets a chain of clock buffers at its input, as high in the tree as it can go. Subtrees above a
# clock gate or a partition's clock pin are left alone; those follow their own balancing. Both clocks are
# padded up to the partitions' mean.
proc balance_pad {clock_name target buffer_master buffer_delay} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  report_checks -path_delay min_max -group_path_count 1 > /dev/null

  set latest [dict create]
  set parent [dict create]
  set blocked [dict create]
  foreach pin [all_registers -clock_pins] {
    set sink [sta::sta_to_db_pin $pin]
    set inst [$sink getInst]
    set master [$inst getMaster]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set hold_still [expr {[string match ICG* [$master getName]] || [$master getName] eq "egress_port"}]
    set arrival [balance_rise_arrival $pin]
    set child ""
    set iterm $sink
    while 1 {
      set driver ""
      foreach each [[$iterm getNet] getITerms] {
        if {[$each isOutputSignal]} {
          set driver [$each getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set name [$driver getName]
      if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
        dict set latest $name $arrival
      }
      if {$hold_still} {
        dict set blocked $name 1
      }
      if {$child ne ""} {
        dict set parent $child $name
      }
      set child $name
      set iterm [$driver findITerm A]
    }
  }

  set children [dict create]
  set roots {}
  dict for {name late} $latest {
    if {[dict exists $parent $name]} {
      dict lappend children [dict get $parent $name] $name
    } else {
      lappend roots $name
    }
  }

  set inserted 0
  set queue {}
  foreach root $roots {
    lappend queue [list $root 0.0]
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] name shift
    set queue [lrange $queue 1 end]
    set room [expr {$target - [dict get $latest $name] - $shift}]
    if {![dict exists $blocked $name] && $room >= $buffer_delay / 2.0} {
      set count [expr {int(round($room / $buffer_delay))}]
      set buffer [$block findInst $name]
      set input [$buffer findITerm A]
      set net [$input getNet]
      $input disconnect
      for {set index 0} {$index < $count} {incr index} {
        set pad [odb::dbInst_create $block $buffer_master clkpad_${inserted}_$clock_name]
        $pad setLocation {*}[$buffer getLocation]
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block clkpadnet_${inserted}_$clock_name]
        $net setSigType CLOCK
        [$pad findITerm Y] connect $net
        incr inserted
      }
      $input connect $net
      set shift [expr {$shift + $count * $buffer_delay}]
    }
    if {[dict exists $children $name]} {
      foreach child [dict get $children $name] {
        lappend queue [list $child $shift]
      }
    }
  }
  return $inserted
}

set partition_clock_pins [get_pins u_port*/clk_1g]
if {[llength $partition_clock_pins] != 4} {
  utl::error FLW 73 "the top has [llength $partition_clock_pins] partition clock pins, not 4"
}
# The partitions take clk_1g from a trunk of their own: a buffer at the centre of their four clock pins, one
# between each pair and one beside each pin, all in the band's rows. The tree builder balanced the pins against
# the top's registers with the views' latency, put delay buffers ahead of them and reached them 80 ps apart.
# The trunk reaches them as early as it can, and the top's registers are balanced to them below.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

set block [ord::get_db_block]
set pins {}
foreach pin $partition_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $iterm]
}
set pins [lsort -integer -index 0 $pins]
set trunk_y [expr {[lindex $pins 0 1] + 1500}]
set centre [expr {([lindex $pins 1 0] + [lindex $pins 2 0]) / 2}]
set root [trunk_buffer clktrunk_root BUFx24_ASAP7_75t_L $centre $trunk_y [[$block findBTerm clk_1g] getNet]]
foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
  set middle [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set branch [trunk_buffer clktrunk_$side BUFx24_ASAP7_75t_L $middle $trunk_y $root]
  foreach entry $pair {
    lassign $entry x y iterm
    set leaf [trunk_buffer clktrunk_[[$iterm getInst] getName] BUFx16f_ASAP7_75t_L $x $trunk_y $branch]
    $iterm disconnect
    $iterm connect $leaf
  }
}

# The clock port drives the trunk's root alone, and the top's own tree hangs below the root: the port's driving
# cell took 44 ps at SS into three loads and 55 um of wire. The trunk's nets keep twice the spacing. The kit's
# width tables allow no double width (M4 takes 0.024 or 0.12 um), and a trial with it ended in 30 RECTONLY
# violations on M4 and M5.
set port_net [[$block findBTerm clk_1g] getNet]
set root_net [[$block findInst clktrunk_root] findITerm Y]
set root_net [$root_net getNet]
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "clktrunk_root"} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
create_ndr -name clock_trunk -spacing {*2}
foreach net [$block getNets] {
  if {[string match clktrunk_* [$net getName]] || $net eq $port_net} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# the builder's buffers that served only the partitions are left without loads. Only clock buffers go: the
# input port buffers are held, and the one at reg_addr[1], which has no load, stopped the release 1.1
# attempt's tree stage (ODB-0362) once the placement stage buffered every input.
set removed 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 80 "partition clock pins on their own trunk; $removed idle tree buffers removed"
estimate_parasitics -placement

# The tree builder's clustering leaves a few registers on leaf nets far from them: in the release 1.1 run,
# cfg_rdata[110] hung 127 um from its leaf buffer, and the pins of that net had clock-pin slew up to 152.3 ps at
# TT after routing. A register more than 40 um from its leaf buffer moves to the nearest leaf net of its own
# branch, so that it stays behind the same clock gate and delay buffers.
proc rehang_stray_sinks {limit_um} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set strays {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set branch [lindex [balance_branch_of [lindex $sinks 0]] 0]
    dict lappend leaves $branch $driver
    lassign [$driver getLocation] x y
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > $limit_um * 1000} {
        lappend strays [list $iterm $branch [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]
      }
    }
  }
  set moved 0
  foreach stray $strays {
    lassign $stray iterm branch distance
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set nearest ""
    foreach leaf [dict get $leaves $branch] {
      lassign [$leaf getLocation] x y
      set each [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$nearest eq "" || $each < [lindex $nearest 1]} {
        set nearest [list $leaf $each]
      }
    }
    lassign $nearest leaf nearest_distance
    if {$nearest_distance >= $distance - $limit_um * 500} {
      continue
    }
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
    utl::info FLW 160 [format "%s moves from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] $old \
      [expr {$distance / 1000.0}] [[[$leaf findITerm Y] getNet] getName] [expr {$nearest_distance / 1000.0}]]
    incr moved
  }
  return $moved
}
utl::info FLW 160 "[rehang_stray_sinks 40] registers moved to a nearer leaf net"

set internal_latency [balance_internal_latency [lindex [block_libraries $corner] 0]]
utl::info FLW 74 "partition clock latency from its view: $internal_latency ps"
estimate_parasitics -placement
lassign [balance_branches clk_1g $partition_clock_pins $internal_latency] target taken
utl::info FLW 75 "$taken delay buffers taken out of the clk_1g tree"
set padded [balance_pad clk_1g $target [[ord::get_db] findMaster $clock_buffer] 24.5]
utl::info FLW 78 "$padded clock buffers put ahead of early clk_1g subtrees"

# In shift mode one tester clock drives clk_1g and clk_reg, and the register bridge's crossings are timed
# between them. clk_reg is padded up to clk_1g's target, so that the tree meets their hold and buffers don't.
set padded [balance_pad clk_reg $target [[ord::get_db] findMaster $clock_buffer] 24.5]
utl::info FLW 78 "$padded clock buffers put ahead of early clk_reg subtrees"
