# Trunk balancing at the top, sourced by the clock tree stage once the tree is built.
#
# The partitions' registers see clk_1g at their pin's arrival plus the latency inside the partition, which the
# partition's timing view gives as its clock pin's max_clock_tree_path. The tree builder balances every branch
# of clk_1g (the ungated registers and each clock gate's registers) to the latest of them, with chains of delay
# buffers ahead of the branches, and so puts most of the top's registers later than the partitions' own.
# This step takes delay buffers out of each branch's own chain until the branch's mean arrival at the slow
# corner is as near as it can come to the partitions' mean, which is the latency the views give.

proc balance_rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    utl::error FLW 70 "[get_full_name $pin] has no clock arrival"
  }
  return [expr {[$path arrival] * 1e12}]
}

# the partition's internal clock latency, from its view's rising max_clock_tree_path
proc balance_internal_latency {lib_file pin_name} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set start [string first "    pin(\"$pin_name\") \{" $text]
  set at [string first "timing_type : max_clock_tree_path;" $text $start]
  if {$start < 0 || $at < 0 || ![regexp {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);} [string range $text $at [expr {$at + 400}]] -> value]} {
    utl::error FLW 71 "$lib_file gives $pin_name no max_clock_tree_path"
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
  report_checks -path_delay max -group_path_count 1 > /dev/null

  set partition_arrivals {}
  foreach pin $partition_pins {
    lappend partition_arrivals [expr {[balance_rise_arrival $pin] + $internal}]
  }
  set target [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]

  # Registers and latches of the clock by branch, and the sinks that each delay buffer serves: a clock
  # gate's own clock path shifts its whole branch, and the ungated registers share the chain at their root.
  set arrivals [dict create]
  set paths [dict create]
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
      dict set paths $user $delay_buffers
    } else {
      set user $branch
      dict lappend arrivals $branch [balance_rise_arrival $pin]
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

  set removed {}
  dict for {branch values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    # a gated branch moves with its gate's clock path, the ungated one with its own chain
    set owner $branch
    if {![dict exists $paths $owner]} {
      utl::error FLW 76 "no clock path is known for branch $branch"
    }
    set chain {}
    foreach name [dict get $paths $owner] {
      if {[dict keys [dict get $users $name]] eq [list $owner]} {
        lappend chain $name
      }
    }
    set excess [expr {$mean - $target}]
    set count 0
    set shift 0.0
    foreach name $chain {
      set delay [expr {[balance_rise_arrival [get_pins $name/Y]] - [balance_rise_arrival [get_pins $name/A]]}]
      if {$shift + $delay / 2.0 > $excess} {
        break
      }
      set shift [expr {$shift + $delay}]
      lappend removed $name
      incr count
    }
    utl::info FLW 72 [format "%s branch %s: %d registers at %.0f ps mean against %.0f ps; %d of its %d delay buffers taken out, %.0f ps" \
      $clock_name $branch [llength $values] $mean $target $count [llength $chain] $shift]
  }
  # remove_buffers with no names strips every buffer in the design, the clock tree too
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  return [llength $removed]
}

set partition_clock_pins [get_pins u_port*/clk_1g]
if {[llength $partition_clock_pins] != 4} {
  utl::error FLW 73 "the top has [llength $partition_clock_pins] partition clock pins, not 4"
}
set internal_latency [balance_internal_latency [lindex [block_libraries $corner] 0] clk_1g]
utl::info FLW 74 "partition clock latency from its view: $internal_latency ps"
estimate_parasitics -placement
set taken [balance_branches clk_1g $partition_clock_pins $internal_latency]
utl::info FLW 75 "$taken delay buffers taken out of the clk_1g tree"
