# Derates carried into a timing view's setup and hold values; see timing_view.tcl.

# the checks of a Liberty file's pins, as {pin {{related_pin type} ...}}
proc view_checked_pins {text} {
  set found [dict create]
  set position 0
  while {[regexp -start $position -indices {\n    pin\("([^"]+)"\) \{} $text match name_at]} {
    set name [string range $text {*}$name_at]
    set end [string first "\n    \}\n" $text [lindex $match 1]]
    set group [string range $text [lindex $match 1] $end]
    foreach {whole related type} [regexp -all -inline \
                                    {related_pin : "([^"]+)";\s*timing_type : (setup_rising|hold_rising);} $group] {
      dict lappend found $name [list $related $type]
    }
    set position $end
  }
  return $found
}

# worst slack of the pin's paths to one clock, in ps; a pin with no path stops the run
proc view_pin_slack {port_name clock_name side} {
  set ends [find_timing_paths -from [get_ports $port_name] -to [get_clocks $clock_name] -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 101 "view derate: $port_name has a $side check on $clock_name in the view but no timed path"
  }
  set worst ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc apply_view_derates {lib_file} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set pins [view_checked_pins $text]
  if {[dict size $pins] == 0} {
    utl::error FLW 102 "view derate: $lib_file has no pin with a setup or hold value"
  }

  # Each check is timed from an input delay on the clock of its related pin, so that a free pin such as
  # scan_en has paths. A pin checked against two clocks is timed once for each.
  set by_clock [dict create]
  dict for {name checks} $pins {
    foreach check $checks {
      dict set by_clock [lindex $check 0] $name 1
    }
  }
  set slacks [dict create]
  foreach state {derated plain} {
    if {$state eq "plain"} {
      unset_timing_derate
    }
    dict for {clock_name names} $by_clock {
      set ports [get_ports [dict keys $names]]
      unset_input_delay $ports
      set_input_delay 0 -clock [get_clocks $clock_name] $ports
      dict for {name checks} $pins {
        foreach check $checks {
          lassign $check related type
          if {$related ne $clock_name} continue
          set side [expr {$type eq "setup_rising" ? "max" : "min"}]
          dict set slacks $name $related $type $state [view_pin_slack $name $related $side]
        }
      }
    }
  }

  set patched 0
  set largest 0.0
  dict for {name checks} $pins {
    set start [string first "    pin(\"$name\") \{" $text]
    set end [string first "\n    \}\n" $text $start]
    set group [string range $text $start $end]
    foreach check $checks {
      lassign $check related type
      set derated [dict get $slacks $name $related $type derated]
      set plain [dict get $slacks $name $related $type plain]
      set delta [expr {$plain - $derated}]
      if {$delta < 0} {
        utl::error FLW 103 [format "view derate: %s %s on %s slack is %.1f ps better with derates than without" \
                              $name $type $related [expr {-$delta}]]
      }
      set largest [expr {max($largest, $delta)}]
      # the group of this related pin and type: its scalar rise and fall values move by the difference
      if {![regexp -indices "related_pin : \"$related\";\\s*timing_type : $type;" $group type_at]} {
        utl::error FLW 104 "view derate: $name has no $type group on $related"
      }
      set type_at [lindex $type_at 0]
      set group_end [string first "\n      \}" $group $type_at]
      set body [string range $group $type_at $group_end]
      set count 0
      set new_body $body
      foreach {whole value} [regexp -all -inline {values\("([-0-9.]+)"\)} $body] {
        set new_body [string map [list $whole [format {values("%.5f")} [expr {$value + $delta}]]] $new_body]
        incr count
      }
      if {$count < 1 || $count > 2} {
        utl::error FLW 104 "view derate: $name $type has $count scalar values, not one or a rise and a fall"
      }
      set group "[string range $group 0 [expr {$type_at - 1}]]$new_body[string range $group [expr {$group_end + 1}] end]"
      incr patched
    }
    set text "[string range $text 0 [expr {$start - 1}]]$group[string range $text [expr {$end + 1}] end]"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 105 [format "%s: derates carried into %d setup and hold values, at most %.1f ps" $lib_file $patched $largest]
}
