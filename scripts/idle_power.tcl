fconfigure stdout -buffering line
source scripts/flat_design.tcl

set report_file $::env(REPORT)
file delete -force $report_file
set corner $::env(CORNER)
set limit 0.15
set judged_corner SS

set top_netlist [input_file TOP_NETLIST]
set partition_netlist [input_file PARTITION_NETLIST]
set top_parasitics [input_file TOP_SPEF]
set partition_parasitics [input_file PARTITION_SPEF]
set sdc [input_file SDC]
set activity_files [list idle [input_file IDLE_SAIF] workload [input_file WORKLOAD_SAIF]]
set copies [read_flat_design $corner $top_netlist $partition_netlist $top_parasitics $partition_parasitics]
set findings {}
set estimated [expr {$top_parasitics eq "none" || $partition_parasitics eq "none"}]
if {!$estimated} {
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    lappend findings "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
  }
}

# Only the ports' drivers and loads are taken from the SDC. A defined clock would run its whole
# tree at the SDC's rate, gated branches too, and hide what the clock gates save.
set file [open $sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    eval $line
  }
}
close $file

# Standard-cell power of each run; macros and pads are left out. The trace holds every driver,
# the top's inputs and each cell's outputs, and the timer carries that activity to the loads.
proc run_power {run saif} {
  global findings
  read_saif -scope banteng_tb/dut $saif
  set drivers [all_inputs]
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {![get_property $pin is_hierarchical]} {
      lappend drivers $pin
    }
  }
  set annotated 0
  foreach driver $drivers {
    if {[lindex [get_property $driver activity] 2] eq "saif"} {
      incr annotated
    }
  }
  if {![llength $drivers]} {
    error "no drivers found for $run"
  }
  set share [expr {double($annotated) / [llength $drivers]}]
  if {$share < 0.95} {
    lappend findings [format "%s: activity of %.1f%% of the drivers" $run [expr {100 * $share}]]
  }
  with_output_to_variable power { report_power -digits 6 }
  set groups {}
  foreach line [split $power \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
           -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Total} {
    if {![dict exists $groups $group]} {
      error "no $group row in the power report of $run"
    }
  }
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  list $cells $share $groups $power
}

set report [open $report_file w]
puts $report "standard-cell power of banteng with [join $copies {, }] at $corner"
puts $report "netlists $top_netlist, $partition_netlist"
if {$estimated} {
  puts $report "parasitics none: estimate before routing, wire capacitance not counted"
} else {
  puts $report "parasitics $top_parasitics, $partition_parasitics"
}
set figures {}
foreach {run saif} $activity_files {
  lassign [run_power $run $saif] cells share groups power
  dict set figures $run $cells
  puts $report [format "%-9s %10.4f mW standard cells (sequential %.4f, combinational %.4f, clock %.4f), macros %.4f mW, activity on %.1f%% of drivers, %s" \
                  $run [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Sequential]}] \
                  [expr {1e3 * [dict get $groups Combinational]}] [expr {1e3 * [dict get $groups Clock]}] \
                  [expr {1e3 * ([dict exists $groups Macro] ? [dict get $groups Macro] : 0)}] [expr {100 * $share}] $saif]
  set detail [open [file rootname $report_file].$run.power w]
  puts $detail $power
  close $detail
}

set full_load [dict get $figures workload]
if {$full_load <= 0} {
  error "no full-load power"
}
set ratio [expr {[dict get $figures idle] / $full_load}]

# The target holds at SS, where leakage is largest. Other corners report the ratio, and their
# verdict covers only the parasitics and the activity.
if {$corner eq $judged_corner} {
  puts $report [format "idle over full load %.1f%% at %s, at most %.0f%%" [expr {100 * $ratio}] $corner [expr {100 * $limit}]]
  if {$ratio > $limit} {
    lappend findings [format "ratio %.1f%%" [expr {100 * $ratio}]]
  }
} else {
  puts $report [format "idle over full load %.1f%% at %s, target judged at %s" [expr {100 * $ratio}] $corner $judged_corner]
}
if {[llength $findings]} {
  puts $report "IDLE POWER FAIL: [join $findings {, }]"
} else {
  puts $report "IDLE POWER PASS"
}
close $report
puts [exec cat $report_file]
