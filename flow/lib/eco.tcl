source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set stage $::env(STAGE)

read_db $build_dir/$::env(INPUT).odb
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Totals over the stage's sessions ride in the database, so that the last session can report them.
proc total {name {add 0}} {
  global block
  set property [odb::dbIntProperty_find $block $name]
  if {$property eq "NULL"} {
    set property [odb::dbIntProperty_create $block $name 0]
  }
  $property setValue [expr {[$property getValue] + $add}]
  return [$property getValue]
}

proc cell_states {} {
  global block
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}

if {$::env(STEPS) eq "route" && [total eco_nets] == [total routed_eco_nets]} {
  utl::info FLW 73 "eco: [total eco_buffers] buffers added, [total eco_nets] nets changed; nothing changed since the\
    last route, so the routed database stands as it is"
  write_db $build_dir/$stage.odb
  exit
}

if {$::env(STEPS) eq "route"} {
  # The routed database was written without the router's guide updates, so on some nets its wires leave their
  # guides. Resumed on it, the router lost the connection of 1,370 untouched nets and crashed, so every net is
  # routed again from its guides.
  set routed [total eco_nets]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr routed
    }
  }

  set report $build_dir/${stage}_drc.rpt
  set start [clock seconds]
  detailed_route -output_drc $report -droute_end_iter 10 -drc_report_iter_step 5 -verbose 1
  set file [open $report]
  set violations [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
  utl::info FLW 72 "eco route took [expr {[clock seconds] - $start}] s"

  total routed_eco_nets [expr {[total eco_nets] - [total routed_eco_nets]}]
  global_connect
  check_placement
  check_supplies
  utl::info FLW 73 "eco: [total eco_buffers] buffers added, [total eco_nets] nets changed, $routed nets routed,\
    $violations route violations"
  write_db $build_dir/$stage.odb
  exit
}

set mode $::env(MODE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The kit's hold cells are freed here. With buffers alone, shift-mode hold at the top's transmit outputs took
# 193 cells in the narrow transmit strip, and its global route overflowed across a partition (112 hold cells
# served). They are slow at SS, and the last session, at SS, takes back the setup that they cost.
unset_dont_use [get_lib_cells HB*xp67*]

# Routed nets take their extracted parasitics, and the nets of cells added in earlier sessions, which have no
# wires yet, an estimate from placement. The SPEF is read again after the SDC, whose loads are timed wrongly
# until then.
define_process_corner -ext_model_index 0 X
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
estimate_parasitics -placement
read_spef $build_dir/$stage.spef
set ::clock_tree_built 1
read_constraints constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage.spef
file delete $build_dir/$stage.spef
report_clock_slack $build_dir/$stage.before.rpt

set cells [cell_states]
set pins [net_pins]

# Slew and capacitance on the extracted routes: the first route had sized nets on global-route parasitics,
# and 21 pins of the partition ended over the slew limit at SS (33 at FF) after the reroute. The margin is in
# percent of the limit: with 15%, the release 1.1 attempt's partition ended with 12 loads of one 71-load net
# (place6669, a BUFx24) at up to 0.3256 ns at FF after the reroute, which every net goes through, so slew keeps
# 25% (the same partition's ECO with 25% ended at 0.3091 ns there). Timing margins in ps: both keep a little for the routing of new nets, and of every net
# once the router starts afresh. A setup margin of 0 left the top at -5.8 ps, and one of 5 ps left a 500 um
# scan input chain at -11.8 ps after the reroute (+9.4 ps before it), so setup keeps 25 ps.
# The port buffers are dont_touch against repair's buffer removal, which these sessions skip. Hold repair
# failed on them all the same (RSZ-3009 at tx_tready, whose only load was the held buffer), so they are freed
# for the session and held again after it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held [$inst getName]
  }
}

# After the route, a net whose detour takes a pin near its slew limit gets a buffer halfway from its driver to
# its loads. repair_design judges a routed net by its Steiner estimate: on the top's last session it counted 10
# such nets as repaired without a change, and their pins ended up to 0.1219 ns against 0.1 at a partition's input.
# The first index of a buffer name that no cell or net of an earlier session of the same kind holds; in the first
# such session it is the index itself.
proc free_index {prefix index} {
  global block
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  return $index
}

proc split_slow_nets {margin {clock_nets 1}} {
  global block build_dir stage corner hardened_blocks
  set over [sta::max_slew_violation_count]

  # the kit's cells default to 320 ps, and a partition's inputs keep their view's limit
  set_max_transition [expr {320.0 * (1.0 - $margin / 100.0)}] [current_design]
  set report $build_dir/${stage}_slew.rpt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set nets {}
  set slow_pins {}
  set pins 0
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      if {[string first / $name] < 0} {
        dict set nets [[[$block findBTerm $name] getNet] getName] 1
      } elseif {[set iterm [$block findITerm $name]] ne "NULL"
                && [[[$iterm getInst] getMaster] getName] in $hardened_blocks} {
        continue
      } else {
        set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
        dict set nets $net_name 1
        dict lappend slow_pins $net_name $name
      }
      incr pins
    } elseif {$line ne "" && ![regexp {^(max slew|Pin +Limit +Slew +Slack|-+)$} $line]} {
      close $file
      utl::error FLW 171 "unparsed line in $report: $line"
    }
  }
  close $file

  # A partition's input gets a buffer beside it once its slew passes three quarters of the view's limit: the
  # final route took several from about 80 ps to over the 100 ps limit on nets that it had not changed.
  set pin_buffers 0
  set pin_index 0
  foreach library [block_libraries $corner] {
    set handle [open $library]
    set limits [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : ([0-9.]+);} [read $handle]]
    close $handle
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne [file rootname [file rootname [file tail $library]]]} continue
      foreach {match pin_name limit} $limits {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/$pin_name]
        if {[get_property $pin slew_max] <= 0.75 * $limit} continue
        lassign [$iterm getAvgXY] found x y
        set units [$block getDbUnitsPerMicron]
        set pin_index [free_index eco_pin $pin_index]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pin -location [list [expr {$x / $units}] [expr {$y / $units}]] \
          -buffer_name eco_pin_$pin_index -net_name eco_pin_net_$pin_index
        incr pin_buffers
        incr pin_index
      }
    }
  }
  utl::info FLW 174 "$pin_buffers partition inputs over three quarters of their slew limit get a buffer beside them"

  set count 0
  set inserted 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    # A slow load of a clock net gets a clock buffer halfway along its wire. At the top, built with the partition
    # views of 91249ee, the memories' clock feed clksplit_2_net was routed 377 um, 101 um of it on M3, and ended
    # at 0.77 ns of slew after the first reroute. The session after the last hold repair leaves clock nets alone:
    # there the first session's clock buffers are timed on estimates, and no hold session follows it.
    if {[$net getSigType] eq "CLOCK" && !$clock_nets} {
      utl::info FLW 175 "$name is a clock net and is left to the first slow-net session"
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set driver_pin NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_pin $iterm
        }
      }
      if {$driver_pin eq "NULL"} {
        utl::warn FLW 198 "$name is a clock net without a driving cell and keeps its slow pin"
        continue
      }
      lassign [$driver_pin getAvgXY] found x y
      set units [$block getDbUnitsPerMicron]
      foreach pin_name [dict get $slow_pins $name] {
        lassign [[$block findITerm $pin_name] getAvgXY] found load_x load_y
        set count [free_index eco_clock_split $count]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pin_name] \
          -location [list [expr {($x + $load_x) / 2.0 / $units}] [expr {($y + $load_y) / 2.0 / $units}]] \
          -buffer_name eco_clock_split_$count -net_name eco_clock_split_net_$count
        utl::info FLW 173 "$pin_name on the clock net $name gets a buffer halfway from its driver"
        incr count
        incr inserted
      }
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    set places {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found each_x each_y
      lappend places $each_x $each_y
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        set driver NULL
      }
      set box [$bterm getBBox]
      lappend places [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$driver eq "NULL" || [llength $places] == 0} {
      utl::warn FLW 172 "$name has a slow pin but no driving cell and loads to split between"
      continue
    }
    lassign [$driver getAvgXY] found x y
    set load_x 0.0
    set load_y 0.0
    foreach {each_x each_y} $places {
      set load_x [expr {$load_x + $each_x}]
      set load_y [expr {$load_y + $each_y}]
    }
    set loads [expr {[llength $places] / 2}]
    set units [$block getDbUnitsPerMicron]
    set x [expr {($x + $load_x / $loads) / 2.0 / $units}]
    set y [expr {($y + $load_y / $loads) / 2.0 / $units}]
    set cell [expr {$loads > 8 ? "BUFx12f_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R"}]
    set count [free_index eco_split $count]
    insert_buffer -buffer_cell $cell -net [get_nets $name] -location [list $x $y] \
      -buffer_name eco_split_$count -net_name eco_split_net_$count
    incr count
    incr inserted
  }
  utl::info FLW 170 "$pins pins within $margin% of their slew limit ($over over it) on [dict size $nets] nets:\
    $inserted buffers inserted"
}

# Long nets are buffered by length as well, so that the final reroute can't take one past the slew limit: six
# of the top's pins ended over it at SS (0.3335 ns worst) after the reroute of release 1.0.
set wire_limit [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]

set start [clock seconds]
global_route -start_incremental
foreach step $::env(STEPS) {
  switch $step {
    design { repair_design_unheld $mode -slew_margin 25 -cap_margin 10 {*}$wire_limit }
    hold { repair_timing -hold -hold_margin 5 }
    split { split_slow_nets 5 }
    split_signal { split_slow_nets 5 0 }
    setup { repair_timing -setup -setup_margin 25 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal }
    clock { source $::env(FLOW_DIR)/$level/clock_trim.tcl }
  }
}

# only new and resized cells are placed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed, and every net of a new, resized or moved cell
set added 0
set touched {}
dict for {name state} [cell_states] {
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[dict get $cells $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name now} [net_pins] {
  if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
    dict set touched $name 1
  }
}

# their wires go, and the incremental global route gives them new guides
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
utl::info FLW 70 "$stage ($mode, $corner: $::env(STEPS)): $added cells added, [dict size $touched] nets to route,\
  [expr {[clock seconds] - $start}] s"
total eco_buffers $added
total eco_nets [dict size $touched]

report_clock_slack $build_dir/$stage.rpt
global_connect
foreach name $held {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 74 "$stage removed the port buffer $name"
  }
  $inst setDoNotTouch 1
}
write_db $build_dir/$stage.odb
