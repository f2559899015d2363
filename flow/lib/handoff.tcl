source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set out $::env(HANDOFF_DIR)

# A partition's view holds its latest arrivals only, and its minimum view beside it the earliest, which the
# model's minimum arcs and hold values are timed with.
foreach name $hardened_blocks {
  read_liberty -min [file dirname $build_dir]/$name/$name.$corner.min.lib
}

read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $out/$level.lef
write_verilog $out/$level.v

# write_timing_model counts the SDC's driving cell into every arc, clk_1g's own among them, and set_drive does
# not take it off again, so the constraints are read without it
set handle [open constraints/$level.func.sdc r]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set ideal_drive_sdc $build_dir/handoff.func.sdc
set handle [open $ideal_drive_sdc w]
puts -nonewline $handle $constraints
close $handle

set ::clock_tree_built 1
read_constraints $ideal_drive_sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# the timer takes the extracted parasitics only through a SPEF, and the timing model would leave out every wire
write_spef $out/$level.spef
read_spef $out/$level.spef

# A level with view constraints hands off the views that the top was built and signed off with, which the
# make rule copies. The top's own view comes from its functional mode.
if {![file exists constraints/$level.view.sdc]} {
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/$level.$corner.lib
}

# The top's forwarded clocks are generated clocks on their own ports, and write_timing_model relates their
# arcs to the port itself, which a reader drops with a warning, so the clocks arrive with no latency. Each
# is related to clk_1g and becomes one combinational clock arc, as in the partition's view.
source $::env(FLOW_DIR)/lib/forwarded_clock.tcl
set lib_file $out/$level.$corner.lib
foreach pin_name [dict get {egress_port {} banteng {tx0_clk tx1_clk tx2_clk tx3_clk}} $level] {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set start [string first "    pin(\"$pin_name\") \{" $text]
  set end [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 97 "$lib_file has no pin group $pin_name"
  }
  set group [string map [list "related_pin : \"$pin_name\";" "related_pin : \"clk_1g\";"] \
               [string range $text $start $end]]
  set handle [open $lib_file w]
  puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$group[string range $text [expr {$end + 1}] end]"
  close $handle
  combine_forwarded_clock_arcs $lib_file $pin_name clk_1g
}

# write_timing_model leaves set_timing_derate out of the setup and hold values, as in the partition's view,
# so the top's model takes them the same way. The partition's own model comes derated from its view.
if {![file exists constraints/$level.view.sdc]} {
  source $::env(FLOW_DIR)/lib/view_derate.tcl
  apply_view_derates $lib_file
}

source $::env(FLOW_DIR)/lib/output_arcs.tcl
if {![file exists constraints/$level.view.sdc]} {
  write_output_arcs $lib_file $out/$level.$corner.min.lib [list read_spef $out/$level.spef]
}
