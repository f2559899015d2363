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

if {$::env(STEPS) eq "route" && [total eco_nets] == 0} {
  utl::info FLW 73 "eco: 0 buffers added, 0 nets changed; the routed database stands as it is"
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

# Long nets are buffered by length as well, so that the final reroute can't take one past the slew limit: six
# of the top's pins ended over it at SS (0.3335 ns worst) after the reroute of release 1.0.
set wire_limit [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]

set start [clock seconds]
global_route -start_incremental
foreach step $::env(STEPS) {
  switch $step {
    design { repair_design_unheld $mode -slew_margin 25 -cap_margin 10 {*}$wire_limit }
    hold { repair_timing -hold -hold_margin 5 }
    setup { repair_timing -setup -setup_margin 25 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal }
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
