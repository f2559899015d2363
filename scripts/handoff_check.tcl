fconfigure stdout -buffering line
source scripts/handoff_ports.tcl

set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set report_dir $::env(REPORT_DIR)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$handoff_dir/banteng.$corner.lib"}]
set min_model [expr {[info exists ::env(MIN_MODEL)] ? $::env(MIN_MODEL) : "$handoff_dir/banteng.$corner.min.lib"}]
set netlist $handoff_dir/banteng.v
set flat_file $::env(FLAT_FIGURES)
set abstract_report $::env(ABSTRACT_REPORT)
file mkdir $report_dir
set stem $report_dir/$corner
set findings {}

foreach file [list $model $min_model $netlist $flat_file $abstract_report] {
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
                    "minimum model $min_model" "flat figures $flat_file"]
if {[llength $findings]} {
  finish
}

# Both models, with every warning of the reader counted as a line it did not take. The minimum analysis
# takes its arcs from the second library, which holds the earliest arrivals at the outputs.
foreach {file side} [list $model -max $min_model -min] {
  with_output_to_variable liberty_log [list read_liberty $side $file]
  set liberty_warnings [regexp -all -line {^Warning} $liberty_log]
  if {$liberty_warnings} {
    lappend findings "$liberty_warnings warnings reading $file, first [lindex [regexp -all -inline -line {^Warning.*$} $liberty_log] 0]"
  }
}
set model_cells [get_lib_cells -quiet */banteng]
if {[llength $model_cells] != 2} {
  lappend findings "$model and $min_model have not one cell banteng each"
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
foreach cell $model_cells {
  set cell_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set cell_pins [get_name $pin] [get_property $pin direction]
  }
  lappend pins_by_cell [lsort -stride 2 -index 0 $cell_pins]
}
if {[lindex $pins_by_cell 0] ne [lindex $pins_by_cell 1]} {
  lappend findings "the pins of $min_model differ from those of $model"
}
set model_pins [lindex $pins_by_cell 0]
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
    if {[regexp {^(\S+)\s+(setup|hold|output_max|output_min)\s+(\S+)\s+none$} $line -> port figure clock]} {
      dict set figures [list $port $figure] [list $clock none 0.0]
    } elseif {[regexp {^(\S+)\s+(setup|hold|output_max|output_min)\s+(\S+)\s+(-?[0-9.]+)\s+([0-9.]+)$} $line -> port \
                 figure clock value credit]} {
      dict set figures [list $port $figure] [list $clock $value $credit]
    } else {
      lappend findings "$file_name: line not read: $line"
    }
  }
  close $handle
  return $figures
}

set model_figures [read_figures $stem.model.txt]
set flat_figures [read_figures $flat_file]

# The tolerance is the specification's clock uncertainty: 3% of the figure or 10 ps, whichever is larger.
# A Liberty model has no common clock path, so it cannot take the reconvergence credit that flat timing
# takes where data and forwarded clock share a tree. Each side is therefore compared without its own path's
# credit. Where flat timing took one, a model figure kinder than flat timing with it fails outright, since
# a chip-level check with that model would pass a path that the layout fails.
set compared {}
set untimed 0
set kinder 0
dict for {key entry} $flat_figures {
  lassign $entry clock flat_value flat_credit
  if {![dict exists $model_figures $key]} {
    lappend findings "[join $key { }] is timed flat but not in the model"
    continue
  }
  lassign [lrange [dict get $model_figures $key] 1 2] model_value model_credit
  if {$flat_value eq "none" && $model_value eq "none"} {
    incr untimed
    continue
  }
  if {$flat_value eq "none" || $model_value eq "none"} {
    lappend findings "[join $key { }]: model $model_value, flat $flat_value"
    continue
  }
  # the pessimistic side: later clock-to-output, larger setup and hold, earlier minimum clock-to-output
  set side [expr {[lindex $key 1] eq "output_min" ? -1 : 1}]
  set flat_plain [expr {$flat_value + $side * $flat_credit}]
  set model_plain [expr {$model_value + $side * $model_credit}]
  set difference [expr {$model_plain - $flat_plain}]
  set tolerance [expr {max(10.0, 0.03 * abs($flat_plain))}]
  set verdict [expr {abs($difference) > $tolerance ? "MISS" : ""}]
  if {$flat_credit > 0 && $side * ($model_value - $flat_value) < 0} {
    set verdict [string trim "$verdict KINDER"]
    incr kinder
  }
  lappend compared [list {*}$key $clock $model_plain $flat_plain $flat_credit $difference $tolerance $verdict \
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

set failing [lmap item $compared {expr {[string match *MISS* [lindex $item 8]] ? $item : [continue]}}]
if {![llength $compared]} {
  lappend findings "no port was compared"
}
if {[llength $failing]} {
  lappend findings "[llength $failing] of [llength $compared] port figures differ from flat by more than the tolerance"
}
if {$kinder} {
  lappend findings "$kinder port figures of the model are kinder than flat timing with its reconvergence credit"
}

lappend report_lines "[llength $compared] port figures compared, $untimed untimed in both, every one in $stem.ports.rpt (ps)"
lappend report_lines "model and flat without reconvergence credit, and the credit that flat timing took"
set header [format "%-18s %-10s %-8s %9s %9s %9s %9s %9s" port figure clock model flat credit difference tolerance]
set rows {}
foreach item [lsort -real -decreasing -index 9 $compared] {
  lassign $item port figure clock model_value flat_value credit difference tolerance verdict
  lappend rows [string trimright [format "%-18s %-10s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f %s" $port $figure $clock \
                  $model_value $flat_value $credit $difference $tolerance $verdict]]
}
set handle [open $stem.ports.rpt w]
puts $handle [join [concat [list $header] $rows] \n]
close $handle
lappend report_lines $header {*}[lrange $rows 0 19]

# worst difference of each figure against its tolerance
foreach figure {setup hold output_max output_min} {
  set items [lsearch -all -inline -exact -index 1 $compared $figure]
  if {![llength $items]} continue
  set worst [lindex [lsort -real -decreasing -index 9 $items] 0]
  lappend report_lines [format "worst %-10s %-18s difference %.1f ps, tolerance %.1f ps, over %d ports" $figure \
                          [lindex $worst 0] [lindex $worst 6] [lindex $worst 7] [llength $items]]
}
finish
