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
proc balance_pad {clock_name target buffer_master buffer_delay {skip {}}} {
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
    set hold_still [expr {[string match ICG* [$master getName]] || [$master getName] eq "egress_port"
      || [dict exists $skip [$inst getName]]}]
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

