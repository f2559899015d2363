# Every warning that an SDC raises (an object or a clock that matches nothing) stops the flow.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\].*$} $log warning]} {
    utl::error FLW 1 "$file: $warning"
  }
}

# Unconstrained endpoints, unclocked registers, loops and generated clocks. An output port that
# carries a forwarded clock is no data endpoint and is left out.
# A hardened block's raw reset pin checks only the release: the assertion is asynchronous and ends
# at the pin. The level's setup names such pins.
proc asynchronous_pin {name} {
  global asynchronous_pins
  if {![info exists asynchronous_pins]} {
    return 0
  }
  foreach pattern $asynchronous_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set findings {}
  foreach line [split $log \n] {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There (is|are) } $item] || $item in $clock_ports} continue
    if {[asynchronous_pin $item]} continue
    lappend findings $item
  }
  set file [open $report w]
  puts $file $log
  close $file
  if {[llength $findings]} {
    utl::error FLW 2 "check_setup is not clean ([lrange $findings 0 2] ...), see $report"
  }
}

proc check_supplies {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::warn FLW 3 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr missing
      }
    }
  }
  if {$missing} {
    utl::error FLW 4 "$missing supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      utl::error FLW 5 "$net grid has unconnected instances"
    }
  }
}

# macros inside the core, on the site grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::error FLW 6 "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 7 "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 8 "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
}

# worst and total negative slack of each clock's path group
proc report_clock_slack {report} {
  set file [open $report w]
  puts $file [format "%-10s %10s %12s %10s %10s" clock setup_wns_ps setup_tns_ps hold_wns_ps failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set total 0.0
    set failing 0
    set worst ""
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      incr failing
    }
    set worst_paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set worst [expr {[llength $worst_paths] ? [get_property [lindex $worst_paths 0] slack] : "none"}]
    set hold_paths [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
    set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : "none"}]
    puts $file [format "%-10s %10s %12.1f %10s %10d" $clock $worst $total $hold $failing]
  }
  close $file
  puts [exec cat $report]
}

# Case analysis holds the test ports, and repair leaves a held net alone, while the slew and capacitance limits
# hold on it all the same: test_mode's own pin read 0.416 ns at the top. Repair runs with the hold lifted.
# The port buffers are dont_touch against repair's buffer removal. repair_design stops on a net whose only
# load is held (RSZ-3006): at the top, the placement's repair put wire buffers as the only loads of some input
# ports (scan_in[23], net6806), which buffer_bare_inputs then held, and the shift check and the global route
# stage stopped there in the release 1.1 attempt. free_held frees every held cell and returns their names;
# hold_again holds them again and stops if one is gone.
proc free_held {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held [$inst getName]
    }
  }
  return $held
}

proc hold_again {held stage} {
  foreach name $held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 157 "$stage removed the port buffer $name"
    }
    $inst setDoNotTouch 1
  }
}

proc repair_design_unheld {mode args} {
  set held [dict get {func {test_mode 0 scan_en 0} shift {test_mode 1}} $mode]
  foreach {port value} $held {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}

# Sign-off sets each cut layer's resistance before it extracts, where the kit's LEF gives none, and the flow's
# extraction does the same with the values of the kit's setRC.tcl (in kilohms there). On the release top and
# partition the extracted timing came out the same with and without them.
proc set_cut_resistances {} {
  global platform_dir
  set handle [open $platform_dir/setRC.tcl]
  set text [read $handle]
  close $handle
  set count 0
  foreach {line via value} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      utl::error FLW 111 "setRC.tcl names a via layer $via that the technology does not have"
    }
    $layer setResistance [expr {$value * 1000.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 112 "setRC.tcl gives no via resistance"
  }
  utl::info FLW 113 "$count cut layers take the kit's via resistance for extraction"
}
