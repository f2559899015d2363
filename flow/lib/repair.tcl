source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set mode $::env(MODE)
set stage $::env(STAGE)

read_db $build_dir/$::env(INPUT).odb

# Port budgets now follow the built tree. Where the level asks for it, the reference register is taken with the
# wires estimated, as sign-off takes it with the extracted ones: without them, the top's repair chose an early
# group's register as the reference and padded 205 fabric inputs that sign-off's reference passes.
set ::clock_tree_built 1
if {[info exists reference_with_wires] && $reference_with_wires} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_constraints constraints/$level.$mode.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Each session holds one corner. With two loaded, a divided clock takes the slow latency up to its divider at
# the fast corner too, and hold repair then pads thousands of crossing paths that no single corner fails.
# Margins in ps: routing costs setup, and flat timing reads hold inside a block a few ps worse.
# Port buffers are held against buffer removal, and hold repair stops on a net whose only load is held
# (RSZ-3009), so they are freed for the session and held again after it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held [$inst getName]
  }
}

set start [clock seconds]
foreach step $::env(STEPS) {
  switch $step {
    design {
      # routing adds load that placement's estimate misses: the routed partition broke the 320 ps slew limit
      # by up to 4% on 14 pins
      repair_design_unheld $mode -slew_margin 10 -cap_margin 10
    }
    setup { repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal }
    hold { repair_timing -hold -hold_margin 10 -allow_setup_violations }
  }
}
detailed_placement
check_placement
utl::info FLW 61 "$stage repair ($mode, $corner: $::env(STEPS)) took [expr {[clock seconds] - $start}] s"

global_connect
foreach name $held {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 62 "$stage removed the port buffer $name"
  }
  $inst setDoNotTouch 1
}
check_supplies
estimate_parasitics -placement
report_clock_slack $build_dir/$stage.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  > $build_dir/${stage}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_electrical.rpt
report_design_area
write_db $build_dir/$stage.odb
