fconfigure stdout -buffering line
source scripts/flat_design.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set stem $report_dir/$mode.$corner
file mkdir $report_dir
file delete -force $stem.timing.rpt $stem.clocks.rpt $stem.paths.rpt
set findings {}

set top_netlist [input_file TOP_NETLIST]
set partition_netlist [input_file PARTITION_NETLIST]
set top_parasitics [input_file TOP_SPEF]
set partition_parasitics [input_file PARTITION_SPEF]
set sdc [input_file SDC]
set copies [read_flat_design $corner $top_netlist $partition_netlist $top_parasitics $partition_parasitics]
set estimated [expr {$top_parasitics eq "none" || $partition_parasitics eq "none"}]
if {!$estimated} {
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    lappend findings "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
  }
}

# the top's constraints, with port budgets against the flat tree's mean arrival
set ::clock_tree_built 1
source $sdc

# The divided clocks are defined inside each partition by its own SDC, which names partition ports
# and so cannot be read here. They are repeated for each copy with that SDC's uncertainty.
if {$mode eq "func"} {
  foreach copy $copies {
    set index [string range $copy end end]
    create_generated_clock -name clk_500_port$index -source [get_ports clk_1g] -divide_by 2 \
      [get_pins $copy/u_divider.u_mux_500.u_mux/Y]
    create_generated_clock -name clk_250_port$index -source [get_ports clk_1g] -divide_by 4 \
      [get_pins $copy/u_divider.u_mux_250.u_mux/Y]
    set_clock_uncertainty -setup 60 [get_clocks clk_500_port$index]
    set_clock_uncertainty -setup 120 [get_clocks clk_250_port$index]
    set_clock_uncertainty -hold 10 [get_clocks "clk_500_port$index clk_250_port$index"]
  }
}

# every memory, the partitions' banks among them, has a typical view only
foreach master $macro_masters {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Unclocked registers and unconstrained endpoints would leave paths untimed. The forwarded clock
# ports are clocks, not data endpoints.
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unchecked {}
foreach line [split $setup_log \n] {
  set item [string trim $line]
  if {$item eq "" || [regexp {^Warning: There (is|are) } $item] || $item in $clock_ports} continue
  lappend unchecked $item
}
if {[llength $unchecked]} {
  lappend findings "check_setup lists [llength $unchecked] items, first [lindex $unchecked 0]"
}

# Worst and total negative slack of a path group. Each search frees the paths of the one before,
# so every figure is taken before the next search.
proc group_slack {group delay} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return {none 0.0 0}
  }
  set worst [format %.1f [get_property [lindex $paths 0] slack]]
  set total 0.0
  set failing [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
                 -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  list $worst $total [llength $failing]
}

set report [open $stem.timing.rpt w]
puts $report "flat timing of banteng with [join $copies {, }], mode $mode, corner $corner"
puts $report "netlists $top_netlist, $partition_netlist"
if {$estimated} {
  puts $report "parasitics none: estimate before routing, wires not counted"
} else {
  puts $report "parasitics $top_parasitics, $partition_parasitics"
}
puts $report [format "%-16s %10s %12s %8s %10s %12s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
set violations 0
foreach group [lsort [sta::path_group_names]] {
  if {$group eq "unconstrained"} continue
  lassign [group_slack $group max] setup_wns setup_tns setup_failing
  lassign [group_slack $group min] hold_wns hold_tns hold_failing
  puts $report [format "%-16s %10s %12.1f %8d %10s %12.1f %8d" [string map {" " _} $group] \
                  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
  incr violations [expr {$setup_failing + $hold_failing}]
  foreach delay {max min} {
    report_checks -path_group [list $group] -path_delay $delay -slack_max 0 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $stem.paths.rpt
  }
}
if {$violations} {
  lappend findings "$violations failing endpoints"
}
if {[llength $findings]} {
  puts $report "FLAT TIMING FAIL $mode $corner: [join $findings {, }]"
} else {
  puts $report "FLAT TIMING PASS $mode $corner"
}
close $report
puts [exec cat $stem.timing.rpt]

if {$mode ne "func"} {
  exit
}

set findings {}

# Clock latency at each edge-triggered register, midway between early and late arrival, so that
# the derates drop out. Clock gates, the divider's clock-source flops and macros are no sinks.
set latency {}
set domain_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[llength $clocks] != 1} {
    lappend findings "$instance has [llength $clocks] clocks"
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  if {[regexp {u_divider\.clock_count} $instance]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set value [expr {($early + $late) / 2.0}]
  dict set latency $instance $value
  if {[string match clk_1g* $clock] && (![info exists earliest] || $value < [lindex $earliest 1])} {
    set earliest [list $instance $value]
  }
  if {[string match clk_1g* $clock] && (![info exists latest] || $value > [lindex $latest 1])} {
    set latest [list $instance $value]
  }
  set level [expr {[regexp {^(u_port\d)/} $instance -> copy] ? $copy : "top"}]
  regsub {_port\d$} $clock {} domain
  dict lappend domain_pins [list $level $domain] $value
}

set clock_report [open $stem.clocks.rpt w]
puts $clock_report "clock latency of banteng with [join $copies {, }], mode $mode, corner $corner (ps)"
if {$estimated} {
  puts $clock_report "parasitics none: estimate before routing, wires not counted"
}
puts $clock_report [format "%-8s %-8s %9s %8s %8s %8s %9s %6s" level domain registers min max skew insertion skew]

proc judge {label value limit} {
  global findings
  if {$value <= $limit} {
    return ""
  }
  lappend findings [format "%s %.1f ps over %d" $label $value $limit]
  return MISS
}

set budgets {clk_1g {600 80} clk_500 {700 80} clk_250 {700 80}}
set levels_1g {}
foreach key [lsort [dict keys $domain_pins]] {
  lassign $key level domain
  set values [dict get $domain_pins $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set skew [expr {$high - $low}]
  if {$domain eq "clk_1g"} {
    lappend levels_1g {*}$values
  }
  set insertion_limit -
  set skew_limit -
  set misses {}
  if {[dict exists $budgets $domain]} {
    set insertion_limit [lindex [dict get $budgets $domain] 0]
    lappend misses [judge "$level $domain insertion" $high $insertion_limit]
    if {$level ne "top"} {
      set skew_limit [lindex [dict get $budgets $domain] 1]
      lappend misses [judge "$level $domain skew" $skew $skew_limit]
    }
  }
  puts $clock_report [format "%-8s %-8s %9d %8.1f %8.1f %8.1f %9s %6s %s" $level $domain [llength $values] \
                        $low $high $skew $insertion_limit $skew_limit [string trim [join $misses]]]
}

set skew [expr {[tcl::mathfunc::max {*}$levels_1g] - [tcl::mathfunc::min {*}$levels_1g]}]
puts $clock_report [format "clk_1g across levels: skew %.1f, budget 100 %s" $skew \
                      [judge "clk_1g skew across levels" $skew 100]]
puts $clock_report [format "clk_1g earliest register %s at %.1f, latest %s at %.1f" [lindex $earliest 0] \
                      [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]

# Crossings between clk_1g and each copy's divided clocks, taken on the worst setup and the worst
# hold path into every crossing endpoint.
proc crossing_skew {from to} {
  global latency
  set worst 0.0
  set pair ""
  foreach delay {max min} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[$start is_top_level_port]} continue
      set launch [get_full_name [get_cells -of_objects $start]]
      set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if {![dict exists $latency $launch] || ![dict exists $latency $capture]} continue
      set skew [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
      if {$pair eq "" || abs($skew) > abs($worst)} {
        set worst $skew
        set pair "$launch to $capture"
      }
    }
  }
  list $worst $pair
}

foreach copy $copies {
  set index [string range $copy end end]
  foreach divided [list clk_500_port$index clk_250_port$index] {
    foreach {from to} [list clk_1g $divided $divided clk_1g] {
      lassign [crossing_skew $from $to] skew pair
      set verdict [judge "crossing $from to $to skew" [expr {abs($skew)}] 80]
      if {$pair eq ""} {
        lappend findings "no path from $from to $to"
        set verdict MISS
      }
      puts $clock_report [format "crossing %s to %s: skew %.1f, budget 80 %s (%s)" $from $to $skew $verdict $pair]
    }
  }
}

if {[llength $findings]} {
  puts $clock_report "CLOCK SKEW FAIL $mode $corner: [llength $findings] misses, first [lindex $findings 0]"
} else {
  puts $clock_report "CLOCK SKEW PASS $mode $corner"
}
close $clock_report
puts [exec cat $stem.clocks.rpt]
