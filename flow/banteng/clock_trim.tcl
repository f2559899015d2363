# Clock skew across levels, trimmed on the routed top before its repair sessions.
#
# The tree is balanced on placement estimates, and the router then takes some clock nets round the memory column:
# in release 1.1's fourth attempt clknet_4_2__leaf_clk_lookup ran 175 um below the memories instead of 28 um over
# them, and its ten leaf buffers came 80 ps after the rest of the lookup's. With the header branch 20 ps late as
# well, the top's registers spread from 477.3 to 591.1 ps at SS, and clk_1g's skew across levels was 113.8 ps.
# Here the extracted wires set every arrival. A late leaf buffer is hung on a nearby net of its own branch that
# arrives earlier, and a delay buffer goes from the path of a branch that is still late, as long as every
# register below it stays inside the window that the partitions' registers leave.

source $::env(FLOW_DIR)/banteng/balance_procs.tcl

# the driving cell of a clock net, or an empty string at a port
proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the tree's buffers and its inverter pairs
proc trim_repeater {master} {
  return [expr {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]}]
}

# the clock gate or port at the root of a pin's branch, and the number of inverters on the way, so that a leaf
# only ever moves to a net of the same polarity
proc trim_branch {iterm} {
  set inverters 0
  while 1 {
    set inst [trim_driver [$iterm getNet]]
    if {$inst eq ""} {
      return [list [[lindex [[$iterm getNet] getBTerms] 0] getName] [expr {$inverters % 2}]]
    }
    set master [[$inst getMaster] getName]
    if {![trim_repeater $master]} {
      return [list [$inst getName] [expr {$inverters % 2}]]
    }
    if {![string match BUF* $master]} {
      incr inverters
    }
    set iterm [$inst findITerm A]
  }
}

# delay buffers on the clock path of a pin, through buffers and clock gates, up to the port
proc trim_delay_buffers {iterm} {
  set names {}
  while 1 {
    set inst [trim_driver [$iterm getNet]]
    if {$inst eq ""} {
      return $names
    }
    set master [[$inst getMaster] getName]
    if {[string match delaybuf* [$inst getName]]} {
      lappend names [$inst getName]
    }
    if {[trim_repeater $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return $names
    }
  }
}

# the delay taken off a pin's clock path by the buffers removed so far
proc trim_shift {iterm removed} {
  set shift 0.0
  foreach name [trim_delay_buffers $iterm] {
    if {[dict exists $removed $name]} {
      set shift [expr {$shift + [dict get $removed $name]}]
    }
  }
  return $shift
}

proc trim_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc trim_clock_skew {clock_name spread budget} {
  global block corner hardened_blocks
  set units [$block getDbUnitsPerMicron]
  report_checks -path_delay min_max -group_path_count 1 > /dev/null

  # window left by the partitions' registers: pin arrival and view mean, 20 ps either side (31.6 ps of spread flat)
  set internal [balance_internal_latency [lindex [block_libraries $corner] 0]]
  set lows {}
  set highs {}
  foreach pin [get_pins u_port*/$clock_name] {
    set mean [expr {[balance_rise_arrival $pin] + $internal}]
    lappend lows [expr {$mean - 20.0}]
    lappend highs [expr {$mean + 20.0}]
  }
  if {[llength $lows] != 4} {
    utl::error FLW 190 "the top has [llength $lows] partition $clock_name pins, not 4"
  }
  set low [expr {[tcl::mathfunc::max {*}$highs] - $spread}]
  set high [expr {[tcl::mathfunc::min {*}$lows] + $spread}]

  # the top's own registers and memories on the clock
  set arrival [dict create]
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set sink [sta::sta_to_db_pin $pin]
    if {[[[$sink getInst] getMaster] getName] in $hardened_blocks} {
      continue
    }
    set name [$sink getName]
    dict set arrival $name [balance_rise_arrival $pin]
    set leaf [trim_driver [$sink getNet]]
    if {$leaf ne "" && [trim_repeater [[$leaf getMaster] getName]]} {
      dict lappend leaves [$leaf getName] $name
    }
  }

  # Flat timing takes the skew across levels over the top's own registers too, and the early input groups sit
  # near the bottom of the window: the latest register may lie no further than the budget after the earliest.
  if {[llength $::early_input_groups]} {
    set high [expr {min($high, [tcl::mathfunc::min {*}[dict values $arrival]] + $budget)}]
  }
  set values [dict values $arrival]
  utl::info FLW 191 [format "%s: partitions' registers %.1f to %.1f ps, the top's %.1f to %.1f ps, window %.1f to %.1f ps" \
    $clock_name [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] $low $high]

  # delay buffers ahead of late registers that all stay in the window without them, those that serve the fewest first
  set forbidden [dict create]
  foreach pin [get_pins u_port*/$clock_name] {
    foreach name [trim_delay_buffers [sta::sta_to_db_pin $pin]] {
      dict set forbidden $name 1
    }
  }
  set served [dict create]
  foreach sink [dict keys $arrival] {
    foreach name [trim_delay_buffers [$block findITerm $sink]] {
      dict lappend served $name $sink
    }
  }
  set ranked {}
  dict for {name sinks} $served {
    lappend ranked [list [llength $sinks] $name]
  }
  set removed [dict create]
  foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    set name [lindex $entry 1]
    if {[dict exists $forbidden $name]} continue
    set sinks [dict get $served $name]
    set times [lmap sink $sinks {dict get $arrival $sink}]
    if {[tcl::mathfunc::max {*}$times] <= $high} continue
    set delay [expr {[balance_rise_arrival [get_pins $name/Y]] - [balance_rise_arrival [get_pins $name/A]]}]
    if {[tcl::mathfunc::min {*}$times] - $delay < $low} continue
    foreach sink $sinks {
      dict set arrival $sink [expr {[dict get $arrival $sink] - $delay}]
    }
    dict set removed $name $delay
    utl::info FLW 194 [format "%s goes: %.1f ps, %d registers" $name $delay [llength $sinks]]
  }
  # nets whose loads are clock buffers, with each load's place and arrival, by branch
  set candidates {}
  set branches [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [trim_driver $net]
    if {$driver eq "" || ![trim_repeater [[$driver getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![trim_repeater [[[$iterm getInst] getMaster] getName]] || [[$iterm getInst] isDoNotTouch]} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
    if {[llength $loads] == 0} continue
    dict set branches [$net getName] [trim_branch [lindex $loads 0]]
    foreach iterm $loads {
      set load_pin [get_pins [$iterm getName]]
      set shifted [expr {[balance_rise_arrival $load_pin] - [trim_shift $iterm $removed]}]
      lappend candidates [list [$net getName] [$iterm getInst] {*}[trim_location $iterm] $shifted]
    }
  }

  # every arrival is taken before the first edit
  set inputs [dict create]
  foreach leaf [dict keys $leaves] {
    dict set inputs $leaf [balance_rise_arrival [get_pins $leaf/A]]
  }
  # The buffers are taken out by hand: remove_buffers on two buffers of one chain stopped the incremental global
  # route (GRT-0703, no segment at a merged net's new pin).
  dict for {name delay} $removed {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # late leaves, latest first, move to the load of their branch within 30 um that centres them in the window
  set late {}
  dict for {leaf sinks} $leaves {
    set times [lmap sink $sinks {dict get $arrival $sink}]
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest > $high} {
      lappend late [list $leaf $latest [tcl::mathfunc::min {*}$times]]
    }
  }
  set added [dict create]
  set moved 0
  foreach entry [lsort -real -decreasing -index 1 $late] {
    lassign $entry leaf latest earliest
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    set old [[$input getNet] getName]
    if {![dict exists $branches $old]} {
      utl::warn FLW 197 [format "%s (%s): late by %.1f ps, its input net also drives other cells" $leaf $old \
        [expr {$latest - $high}]]
      continue
    }
    set branch [dict get $branches $old]
    lassign [trim_location $input] x y
    set input_arrival [expr {[dict get $inputs $leaf] - [trim_shift $input $removed]}]
    set need [expr {$latest - $high}]
    set room [expr {$earliest - $low}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net load each_x each_y each_arrival
      if {$net eq $old || [dict get $branches $net] ne $branch || $load eq $inst} continue
      set count [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
      if {$count >= 6} continue
      set distance [expr {(abs($each_x - $x) + abs($each_y - $y)) / double($units)}]
      if {$distance > 30} continue
      # a short wire, and one more load on a net that may have taken others already
      set estimate [expr {$each_arrival + 0.3 * $distance + 3.0 + 2.0 * $count}]
      set gain [expr {$input_arrival - $estimate}]
      if {$gain < $need || $gain > $room} continue
      set off [expr {abs($gain - ($need + $room) / 2.0)}]
      if {$best eq "" || $off < [lindex $best 0]} {
        set best [list $off $net $gain $estimate]
      }
    }
    if {$best eq ""} {
      utl::warn FLW 192 [format "%s (%s): late by %.1f ps, no earlier net of its branch within 30 um" $leaf $old $need]
      continue
    }
    lassign $best off net gain estimate
    $input disconnect
    $input connect [$block findNet $net]
    dict incr added $net
    incr moved
    foreach sink [dict get $leaves $leaf] {
      dict set arrival $sink [expr {[dict get $arrival $sink] - $gain}]
    }
    lappend candidates [list $net $inst $x $y $estimate]
    utl::info FLW 193 [format "%s moves from %s to %s: %.1f ps earlier" $leaf $old $net $gain]
  }

  # buffers left without loads go, and their drivers' nets with them
  while 1 {
    set idle {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
      set iterms [$net getITerms]
      if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        set inst [[lindex $iterms 0] getInst]
        if {[trim_repeater [[$inst getMaster] getName]]} {
          lappend idle [list $inst $net]
        }
      }
    }
    if {[llength $idle] == 0} break
    foreach entry $idle {
      lassign $entry inst net
      utl::info FLW 196 "[$inst getName] has no load left and goes"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }

  # The input groups' early subtrees are delayed at their roots where the top's latest registers, as the routed
  # wires left them, would spread the level over more than the budget.
  set floor [expr {max([tcl::mathfunc::max {*}[dict values $arrival]], [tcl::mathfunc::max {*}$highs]) - $budget}]
  set pad_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set delayed 0
  foreach inst [$block getInsts] {
    if {![string match early_* [$inst getName]]} continue
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [trim_driver [$input getNet]]
    if {$driver ne "" && [string match early_* [$driver getName]]} continue
    set sinks {}
    set queue [list [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]]
    while {[llength $queue] > 0} {
      set output [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $arrival [$iterm getName]]} {
          lappend sinks [$iterm getName]
        } elseif {[trim_repeater [[$load getMaster] getName]]} {
          lappend queue [$load findITerm Y]
        } elseif {[string match ICG* [[$load getMaster] getName]]} {
          lappend queue [$load findITerm GCLK]
        }
      }
    }
    if {[llength $sinks] == 0} continue
    set first [tcl::mathfunc::min {*}[lmap sink $sinks {dict get $arrival $sink}]]
    if {$first >= $floor} continue
    set count [expr {int(ceil(($floor - $first) / 24.5))}]
    set net [$input getNet]
    $input disconnect
    for {set step 0} {$step < $count} {incr step} {
      set pad [odb::dbInst_create $block $pad_master [$inst getName]_late_$step]
      $pad setLocation {*}[$inst getLocation]
      $pad setPlacementStatus PLACED
      [$pad findITerm A] connect $net
      set net [odb::dbNet_create $block [$inst getName]_late_${step}_net]
      $net setSigType CLOCK
      [$pad findITerm Y] connect $net
    }
    $input connect $net
    foreach sink $sinks {
      dict set arrival $sink [expr {[dict get $arrival $sink] + $count * 24.5}]
    }
    incr delayed $count
    utl::info FLW 198 [format "%s: %d registers from %.1f ps, %d pads to reach %.1f ps" [$inst getName] [llength $sinks] \
      $first $count $floor]
  }
  utl::info FLW 199 "$delayed pads ahead of early subtrees"

  set values [dict values $arrival]
  set outside 0
  foreach value $values {
    if {$value < $low || $value > $high} {
      incr outside
    }
  }
  utl::info FLW 195 [format "%s: %d leaf buffers moved, %d delay buffers removed; the top's registers estimated at %.1f to %.1f ps, %d outside the window" \
    $clock_name $moved [dict size $removed] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $outside]
}

trim_clock_skew clk_1g 80 90
