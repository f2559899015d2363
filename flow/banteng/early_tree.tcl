# Input groups on early subtrees, sourced by the top's trunk balancing once both clocks are padded.
#
# An input with a minimum delay of 0 after the reference register passes hold without delay cells only when its
# capture register is clocked earlier than the reference by the hold time, the uncertainty and the OCV on the
# unshared clock path, less the pin-to-flop delay. Each group's capture registers and the registers they feed
# directly move together onto leaf buffers of their own, hung high enough in their branch to arrive at the
# group's target, so that the skew falls on the paths behind them, which have logic depth.

source $::env(FLOW_DIR)/banteng/early_groups.tcl

# The lead at each corner is derived in runs/early-inputs.rst. The skew budget across levels holds a margin for
# the routed tree.
set early_lead {SS 42.0 FF 27.0}
set skew_across_levels 100.0
set early_margin_skew 15.0

proc early_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the nets above a register's clock pin, up to its clock gate or the trunk, with the driver's arrival
proc early_ancestors {iterm} {
  set found {}
  set net [$iterm getNet]
  while 1 {
    set driver [early_driver $net]
    if {$driver eq "" || [string match clktrunk_* [[$driver getInst] getName]]} {
      return $found
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found [list $net [balance_rise_arrival [get_pins [$inst getName]/Y]] [$inst getLocation]]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      lappend found [list $net [balance_rise_arrival [get_pins [$inst getName]/GCLK]] [$inst getLocation]]
      return $found
    } else {
      return $found
    }
  }
}

# A net that also clocks registers of its own is no place for a subtree: those registers could no longer be
# padded, and a clk_reg leaf's own registers stayed 226 ps ahead of the rest.
proc early_free_nets {candidates} {
  dict for {name entry} $candidates {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        dict unset candidates $name
        break
      }
    }
  }
  return $candidates
}

# Halves along the longer side until each cluster has at most size sinks within span (half-perimeter, in
# database units).
proc early_clusters {sinks size {span 1e12}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [early_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [early_clusters [lrange $sorted $half end] $size $span]]
}

proc early_remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set idle {}
    foreach inst [$block getInsts] {
      set gate [string match ICG* [[$inst getMaster] getName]]
      if {!([string match BUF* [[$inst getMaster] getName]] || $gate) || [$inst isDoNotTouch]} {
        continue
      }
      set input [[$inst findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
        continue
      }
      set net [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend idle $inst
      }
    }
    if {[llength $idle] == 0} {
      return $removed
    }
    foreach inst $idle {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        utl::info FLW 210 "[$inst getName] drives no register once its group has moved, and goes"
        set net [[$inst findITerm GCLK] getNet]
      } else {
        set net [[$inst findITerm Y] getNet]
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# mean clock arrival of a list of instances' clock pins
proc early_mean {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [balance_rise_arrival [get_pins $name/CLK]]}]
  }
  return [expr {$sum / [llength $names]}]
}

proc early_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc early_centre {points} {
  set x [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
  set y [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points])}]
  return [list $x $y]
}

# Each branch's share of the group gets a subtree for each cluster of at most subtree_size registers: leaf
# buffers over clusters of registers, buffers over at most eight of those a level up, and one root, hung with pad buffers on the branch net that reaches the target
# with the fewest pads from nearby. Hung on the tree's own nets one leaf at a time, 52 leaves and their pads
# loaded two nets so that the group came out 300 ps late. Returns {root chain registers} for each subtree.
proc early_subtree {group names target buffer_master pad_master pad_delay level_delay cluster_size subtree_size} {
  set block [ord::get_db_block]
  set by_branch [dict create]
  foreach name $names {
    set iterm [[$block findInst $name] findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    dict lappend by_branch [lindex [balance_branch_of $iterm] 0] [list $iterm $x $y]
  }

  set subtrees {}
  set index 0
  set parts {}
  dict for {branch sinks} $by_branch {
    foreach part [early_clusters $sinks $subtree_size] {
      lappend parts $branch $part
    }
  }
  foreach {branch sinks} $parts {
    set candidates [dict create]
    foreach sink $sinks {
      foreach entry [early_ancestors [lindex $sink 0]] {
        dict set candidates [[lindex $entry 0] getName] $entry
      }
    }
    set candidates [early_free_nets $candidates]

    set nodes {}
    # Cut by count alone, a leaf of the register group took 19 registers over 67 by 67 um, and their clock-pin
    # slew reached 92.4 ps at TT against 60. Leaves span at most 30 um.
    foreach cluster [early_clusters $sinks $cluster_size 30000] {
      lassign [early_centre $cluster] x y
      set leaf [early_buffer early_${group}_leaf_$index $buffer_master $x $y]
      foreach sink $cluster {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect [[$leaf findITerm Y] getNet]
      }
      lappend nodes [list $leaf $x $y]
      incr index
    }
    set levels 1
    while {[llength $nodes] > 1} {
      set upper {}
      foreach cluster [early_clusters $nodes 8] {
        lassign [early_centre $cluster] x y
        set buffer [early_buffer early_${group}_node_$index $buffer_master $x $y]
        foreach node $cluster {
          [[lindex $node 0] findITerm A] connect [[$buffer findITerm Y] getNet]
        }
        lappend upper [list $buffer $x $y]
        incr index
      }
      set nodes $upper
      incr levels
    }
    lassign [lindex $nodes 0] root x y

    # Behind a clock gate, the subtree takes a copy of the gate with the same enable, hung above the gate: the
    # gates' own outputs arrive 400 ps in at SS, later than the group's target. A gate left without loads goes.
    set gate [$block findInst $branch]
    if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
      set candidates [dict create]
      foreach entry [early_ancestors [$gate findITerm CLK]] {
        dict set candidates [[lindex $entry 0] getName] $entry
      }
      set candidates [early_free_nets $candidates]
      set copy [odb::dbInst_create $block [$gate getMaster] early_${group}_gate_$index]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gate_net [odb::dbNet_create $block early_${group}_gate_${index}_net]
      $gate_net setSigType CLOCK
      [$copy findITerm GCLK] connect $gate_net
      [$root findITerm A] connect $gate_net
      set root $copy
      incr levels
      incr index
    }

    set wanted [expr {$target - $levels * $level_delay}]
    set best ""
    dict for {name entry} $candidates {
      lassign $entry net arrival location
      lassign $location driver_x driver_y
      if {$arrival > $wanted + $pad_delay / 2.0} {
        continue
      }
      set pads [expr {max(0, int(round(($wanted - $arrival) / $pad_delay)))}]
      set miss [expr {abs($wanted - $arrival - $pads * $pad_delay)}]
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
      set cost [expr {$miss + $pads * 2.0 + $distance * 0.3}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $pads $arrival $distance]
      }
    }
    if {$best eq ""} {
      dict for {name entry} $candidates {
        lassign $entry net arrival location
        lassign $location driver_x driver_y
        if {$best eq "" || $arrival < [lindex $best 3]} {
          set best [list 0 $net 0 $arrival [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]]
        }
      }
      utl::warn FLW 202 [format "%s: no net of branch %s arrives by %.0f ps, the earliest is at %.1f ps" $group $branch \
        $wanted [lindex $best 3]]
    }
    lassign $best cost net pads arrival distance
    set chain {}
    for {set step 0} {$step < $pads} {incr step} {
      set pad [early_buffer [$root getName]_pad_$step $pad_master $x $y]
      [$pad findITerm A] connect $net
      set net [[$pad findITerm Y] getNet]
      lappend chain $pad
    }
    [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]] connect $net
    utl::info FLW 208 [format "%s on branch %s: %d registers under %s, %d levels at (%.0f, %.0f) um, hung on %s (%.1f ps, %.0f um away) with %d pads" \
      $group $branch [llength $sinks] [$root getName] $levels [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [[lindex $best 1] getName] $arrival $distance $pads]
    lappend subtrees [list $root $chain [lmap sink $sinks {[[lindex $sink 0] getInst] getName}]]
  }
  return $subtrees
}

# One pass of pads added or taken off each subtree, so that its earliest register lands within one pad after
# the earliest arrival allowed.
proc early_trim {group leaves earliest pad_master pad_delay} {
  set block [ord::get_db_block]
  set trimmed {}
  set changed 0
  foreach entry $leaves {
    lassign $entry leaf chain names
    set arrivals [lmap name $names {balance_rise_arrival [get_pins $name/CLK]}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set error [expr {$first - $earliest}]
    set steps [expr {$error >= 0 ? int(floor($error / $pad_delay)) : -int(ceil(-$error / $pad_delay))}]
    utl::info FLW 209 [format "%s: registers from %.1f ps, mean %.1f, %+.1f ps from the earliest allowed, %d pads" \
      [$leaf getName] $first [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $error [llength $chain]]
    if {$steps > 0 && [llength $chain] > 0} {
      for {set step 0} {$step < min($steps, [llength $chain])} {incr step} {
        set pad [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        set input [[$pad findITerm A] getNet]
        set output [[$pad findITerm Y] getNet]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        odb::dbInst_destroy $pad
        foreach iterm $loads {
          $iterm connect $input
        }
        odb::dbNet_destroy $output
        incr changed
      }
    } elseif {$steps < 0} {
      set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
      set net [$input getNet]
      $input disconnect
      for {set step 0} {$step < -$steps} {incr step} {
        set pad [odb::dbInst_create $block $pad_master [$leaf getName]_trim_[llength $chain]]
        $pad setLocation {*}[$leaf getLocation]
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block [$leaf getName]_trimnet_[llength $chain]]
        $net setSigType CLOCK
        [$pad findITerm Y] connect $net
        lappend chain $pad
        incr changed
      }
      $input connect $net
    }
    lappend trimmed [list $leaf $chain $names]
  }
  return [list $trimmed $changed]
}
