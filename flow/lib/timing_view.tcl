source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}

# before the tree the view would take the unbuffered clock net as its clock tree path
set ::clock_tree_built $tree_built
read_constraints constraints/$level.view.sdc
source $platform_dir/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  # The timer takes extracted parasitics only through a SPEF. Without it the view carried no partition wire:
  # on the release partition at SS its clk_1g tree path was 374.9 ps against 407.7 ps with them.
  define_process_corner -ext_model_index 0 X
  set_cut_resistances
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $build_dir/timing_view.$corner.spef
  write_spef $spef_file
  read_spef $spef_file
  set parasitics [list read_spef $spef_file]
} else {
  estimate_parasitics -placement
  set parasitics [list estimate_parasitics -placement]
}
set lib_file $build_dir/$level.$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_file

# The top balances its own registers to the partitions' mean register latency, which the model's clock tree
# paths (earliest and latest sink) do not give, so it goes into the view as a comment.
if {$tree_built} {
  set register_mean [mean_clock_arrival clk_1g]
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  if {![regsub {\n  cell \(} $text [format "\n  /* mean clk_1g register latency: %.2f */\n  cell (" $register_mean] text]} {
    utl::error FLW 108 "$lib_file has no cell group"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 109 [format "%s: mean clk_1g register latency %.2f ps" $lib_file $register_mean]
}

# forwarded clocks leave the view through one combinational clock arc each: the partition's tx_clk
source $::env(FLOW_DIR)/lib/forwarded_clock.tcl
set forwarded_clocks [dict get {egress_port {tx_clk clk_1g} banteng {}} $level]
foreach {pin_name clock_name} $forwarded_clocks {
  combine_forwarded_clock_arcs $lib_file $pin_name $clock_name
}

# The top delivers 15 to 70 ps of slew to the partition's inputs, and the writer's setup and hold values hold
# for an ideal slope (scan_in moved by up to 24.9 ps at SS). Each value therefore becomes a table over the pin's
# slew, timed here with the constraints' derates before the derate step below takes them off.
source $::env(FLOW_DIR)/lib/view_derate.tcl
source $::env(FLOW_DIR)/lib/input_slew_checks.tcl
set max_input_transition 100
set check_slews [list 5 10 20 40 70 $max_input_transition]
set slew_shifts [input_slew_shifts $lib_file $check_slews]

# write_timing_model leaves set_timing_derate out of the setup and hold values, and a reader cannot apply it
# again, since each value mixes a data delay and a clock delay. Each input pin's checks take the derates here:
# its worst setup and hold slack are found with the constraints' derates and with none, and the difference is
# added to the pin's setup or hold values, so that the top times the pin no kinder than flat timing does.
apply_view_derates $lib_file
write_input_slew_checks $lib_file $check_slews $slew_shifts

# A long top-level wire into a pin made the partition's first cell 879 ps slow in flat timing (scan_in[19] into
# port 2). Every input pin therefore takes the last slew of its check tables as its limit, which the top's
# repair meets with buffers.
set handle [open $lib_file r]
set text [read $handle]
close $handle
set count [regsub -all {(\n    pin\("(?!VDD"|VSS")[^"]+"\) \{\n      direction : input;\n)} $text "\\1      max_transition : $max_input_transition;\n" text]
if {$count == 0} {
  utl::error FLW 106 "$lib_file: no input pin took a slew limit"
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
utl::info FLW 107 "$lib_file: $count input pins limited to $max_input_transition ps of slew"

# Outputs are timed again with the partition's own pin wires at every load of their tables, as for the top's
# model, and the earliest arrivals go into a minimum view beside this one. The derates come off here.
source $::env(FLOW_DIR)/lib/output_arcs.tcl
write_output_arcs $lib_file $build_dir/$level.$corner.min.lib $parasitics
