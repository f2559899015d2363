fconfigure stdout -buffering line
source scripts/handoff_ports.tcl

set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set report_dir $::env(REPORT_DIR)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$handoff_dir/banteng.$corner.lib"}]
set netlist $handoff_dir/banteng.v
set flat_file $::env(FLAT_FIGURES)
set abstract_report $::env(ABSTRACT_REPORT)
file mkdir $report_dir
set stem $report_dir/$corner
set findings {}

foreach file [list $model $netlist $flat_file $abstract_report] {
  if {![file readable $file]} {
    lappend findings "$file is missing"
  }
}

# abstract read back in OpenROAD
if {[file readable $abstract_report]} {
  set handle [open $abstract_report r]
  set abstract_log [read $handle]
  close $handle
  if {![regexp -line {^ABSTRACT PASS$} $abstract_log]} {
    lappend findings "abstract check did not pass, see $abstract_report"
  }
}

proc finish {} {
  global findings stem report_lines
  lappend report_lines ""
  foreach finding $findings {
    lappend report_lines "MISS $finding"
  }
  lappend report_lines [expr {[llength $findings] ? "HANDOFF-CHECK FAIL" : "HANDOFF-CHECK PASS"}]
  set handle [open $stem.rpt w]
  puts $handle [join $report_lines \n]
  close $handle
  puts [join $report_lines \n]
  exit [expr {[llength $findings] ? 1 : 0}]
}

set report_lines [list "hand-off model of banteng against the flat design, corner $corner" "model $model" \
                    "flat figures $flat_file"]
if {[llength $findings]} {
  finish
}

# model, with every warning of the reader counted as a line it did not take
with_output_to_variable liberty_log [list read_liberty $model]
set liberty_warnings [regexp -all -line {^Warning} $liberty_log]
if {$liberty_warnings} {
  lappend findings "$liberty_warnings warnings reading $model, first [lindex [regexp -all -inline -line {^Warning.*$} $liberty_log] 0]"
}
set model_cell [get_lib_cells -quiet */banteng]
if {[llength $model_cell] != 1} {
  lappend findings "$model has no single cell banteng"
  finish
}

# wrapper netlist with the model as its one cell, and its pins against the netlist's ports
set ports [netlist_ports $netlist banteng]
set wrapper $report_dir/banteng_wrapper.$corner.v
set handle [open $wrapper w]
puts $handle "module banteng_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction msb lsb
  puts $handle [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $handle "  banteng u_banteng ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $handle "endmodule"
close $handle

# a bus comes back as itself and as its bits, and only the bits are kept
set model_pins {}
foreach pin [get_lib_pins -of_objects $model_cell] {
  dict set model_pins [get_name $pin] [get_property $pin direction]
}
foreach name [dict keys $model_pins] {
  if {[llength [dict filter $model_pins key "$name\\\[*"]]} {
    dict unset model_pins $name
  }
}

# The model lists the supplies as plain inputs without arcs, and the netlist has no supply ports.
set model_pins [dict remove $model_pins VDD VSS]
set netlist_bits [port_bits $ports]
foreach bit $netlist_bits {
  lassign $bit name direction
  if {![dict exists $model_pins $name]} {
    lappend findings "netlist port $name is not a pin of the model"
  } elseif {[dict get $model_pins $name] ne $direction} {
    lappend findings "$name is an $direction of the netlist and an [dict get $model_pins $name] of the model"
  }
}
set netlist_names [lmap bit $netlist_bits {lindex $bit 0}]
dict for {name direction} $model_pins {
  if {$name ni $netlist_names} {
    lappend findings "model pin $name is not a port of the netlist"
  }
}
lappend report_lines "[dict size $model_pins] model pins, [llength $netlist_bits] netlist ports"

if {[catch {
  read_verilog $wrapper
  link_design banteng_wrapper
} message]} {
  lappend findings "the wrapper does not link: $message"
  finish
}

# The model's delay arcs carry the clock tree of the layout but not its derates, which write_timing_model
# leaves out. They are applied here as the functional SDC applies them. The setup and hold values took
# theirs when the model was written, since a reader cannot derate a check value.
port_constraints
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]
write_port_figures $stem.model.txt

# port by port against the flat design
proc read_figures {file_name} {
  global findings
  set figures {}
  set handle [open $file_name r]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+(setup|hold|output_max|output_min)\s+(\S+)\s+(none|-?[0-9.]+)$} $line -> port figure clock value]} {
      lappend findings "$file_name: line not read: $line"
      continue
    }
    dict set figures [list $port $figure] [list $clock $value]
  }
  close $handle
  return $figures
}

set model_figures [read_figures $stem.model.txt]
set flat_figures [read_figures $flat_file]

# The tolerance is the specification's clock uncertainty: 3% of the figure or 10 ps, whichever is larger.
set compared {}
set untimed 0
dict for {key entry} $flat_figures {
  lassign $entry clock flat_value
  if {![dict exists $model_figures $key]} {
    lappend findings "[join $key { }] is timed flat but not in the model"
    continue
  }
  set model_value [lindex [dict get $model_figures $key] 1]
  if {$flat_value eq "none" && $model_value eq "none"} {
    incr untimed
    continue
  }
  if {$flat_value eq "none" || $model_value eq "none"} {
    lappend findings "[join $key { }]: model $model_value, flat $flat_value"
    continue
  }
  set difference [expr {$model_value - $flat_value}]
  set tolerance [expr {max(10.0, 0.03 * abs($flat_value))}]
  lappend compared [list {*}$key $clock $model_value $flat_value $difference $tolerance \
                      [expr {abs($difference) / $tolerance}]]
}
dict for {key entry} $model_figures {
  if {![dict exists $flat_figures $key]} {
    lappend findings "[join $key { }] is in the model but not timed flat"
  }
}

# every model pin but the clocks and the held test pins belongs to a port group
set grouped [lsort -unique [lmap key [dict keys $model_figures] {lindex $key 0}]]
dict for {name direction} $model_pins {
  if {$name in {clk_1g clk_reg test_mode scan_en} || [regexp {^tx[0-3]_clk$} $name]} continue
  if {$name ni $grouped} {
    lappend findings "model pin $name is in no port group"
  }
}

set failing [lmap item $compared {expr {[lindex $item 7] > 1.0 ? $item : [continue]}}]
if {![llength $compared]} {
  lappend findings "no port was compared"
}
if {[llength $failing]} {
  lappend findings "[llength $failing] of [llength $compared] port figures differ from flat by more than the tolerance"
}

lappend report_lines "[llength $compared] port figures compared, $untimed untimed in both, every one in $stem.ports.rpt (ps)"
set header [format "%-18s %-10s %-8s %9s %9s %9s %9s" port figure clock model flat difference tolerance]
set rows {}
foreach item [lsort -real -decreasing -index 7 $compared] {
  lassign $item port figure clock model_value flat_value difference tolerance ratio
  lappend rows [format "%-18s %-10s %-8s %9.1f %9.1f %9.1f %9.1f %s" $port $figure $clock \
                  $model_value $flat_value $difference $tolerance [expr {$ratio > 1.0 ? "MISS" : ""}]]
}
set handle [open $stem.ports.rpt w]
puts $handle [join [concat [list $header] $rows] \n]
close $handle
lappend report_lines $header {*}[lrange $rows 0 19]

# worst difference of each figure against its tolerance
foreach figure {setup hold output_max output_min} {
  set items [lsearch -all -inline -exact -index 1 $compared $figure]
  if {![llength $items]} continue
  set worst [lindex [lsort -real -decreasing -index 7 $items] 0]
  lappend report_lines [format "worst %-10s %-18s difference %.1f ps, tolerance %.1f ps, over %d ports" $figure \
                          [lindex $worst 0] [lindex $worst 5] [lindex $worst 6] [llength $items]]
}
finish
