fconfigure stdout -buffering line
source scripts/flat_design.tcl

set corner $::env(CORNER)
set report_file $::env(REPORT)
file delete -force $report_file
set cycles 16
set period 1000.0

set top_netlist [input_file TOP_NETLIST]
set partition_netlist [input_file PARTITION_NETLIST]
set top_parasitics [input_file TOP_SPEF]
set partition_parasitics [input_file PARTITION_SPEF]
set sdc [input_file SDC]
read_flat_design $corner $top_netlist $partition_netlist $top_parasitics $partition_parasitics
set estimated [expr {$top_parasitics eq "none" || $partition_parasitics eq "none"}]
set notes {}
if {!$estimated} {
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    lappend notes "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
  }
}

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Rising-edge arrival after the clk_1g rise at its pin, midway between early and late so that the
# derates drop out. Each forwarded clock is a generated clock on its port, so its arrival there is
# the propagated path through the partition's divider and buffers.
proc rise_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  list $early $late [expr {($early + $late) / 2.0}]
}

# the time-bus registers take the counter's value at edge E
set sampling {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match *tod_counter*tod_bus* [get_full_name $pin]]} {
    lappend sampling [lindex [rise_arrival $pin] 2]
  }
}
if {[llength $sampling] != 64} {
  error "[llength $sampling] time-bus registers found, 64 expected"
}
set total 0.0
foreach value $sampling {
  set total [expr {$total + $value}]
}
set sample_latency [expr {$total / [llength $sampling]}]

set report [open $report_file w]
puts $report "stamp offset of banteng at $corner, $cycles clk_1g cycles from the time sample to the MAC (ps)"
puts $report "netlists $top_netlist, $partition_netlist"
if {$estimated} {
  puts $report "parasitics none: estimate before routing, wires not counted"
} else {
  puts $report "parasitics $top_parasitics, $partition_parasitics"
}
foreach note $notes {
  puts $report "note: $note"
}
puts $report [format "time-bus registers: %d, clk_1g latency %.1f (%.1f to %.1f)" [llength $sampling] $sample_latency \
                [tcl::mathfunc::min {*}$sampling] [tcl::mathfunc::max {*}$sampling]]
puts $report [format "%-8s %8s %8s %8s %12s %12s" clock early late latency "from clk_1g" "from sample"]
set offsets {}
foreach port [lsort [lmap port [get_ports tx*_clk] {get_full_name $port}]] {
  lassign [rise_arrival [sta::get_port_pin [get_ports $port]]] early late latency
  set from_pin [expr {$cycles * $period + $latency}]
  set from_sample [expr {$from_pin - $sample_latency}]
  lappend offsets $from_sample
  puts $report [format "%-8s %8.1f %8.1f %8.1f %12.1f %12.1f" $port $early $late $latency $from_pin $from_sample]
}
if {[llength $offsets] != 4} {
  error "[llength $offsets] forwarded clock ports, four planned"
}
set low [tcl::mathfunc::min {*}$offsets]
set high [tcl::mathfunc::max {*}$offsets]
puts $report [format "STAMP OFFSET %s: %.1f to %.1f ps from the time sample, spread %.1f ps" $corner $low $high \
                [expr {$high - $low}]]
close $report
puts [exec cat $report_file]
