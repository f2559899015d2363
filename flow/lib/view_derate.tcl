# Derates carried into a timing view's setup and hold values; see timing_view.tcl.

# the pins of a Liberty file that have setup_rising or hold_rising groups, as {pin {type ...}}
proc view_checked_pins {text} {
  set found [dict create]
  set position 0
  while {[regexp -start $position -indices {\n    pin\("([^"]+)"\) \{} $text match name_at]} {
    set name [string range $text {*}$name_at]
    set end [string first "\n    \}\n" $text [lindex $match 1]]
    set group [string range $text [lindex $match 1] $end]
    foreach type {setup_rising hold_rising} {
      if {[string first "timing_type : $type;" $group] >= 0} {
        dict lappend found $name $type
      }
    }
    set position $end
  }
  return $found
}

# worst slack of the pin's paths, in ps; a pin with no path stops the run
proc view_pin_slack {port_name side} {
  set ends [find_timing_paths -from [get_ports $port_name] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 101 "view derate: $port_name has a $side check in the view but no timed path"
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

  # every checked pin is timed from an input delay of its own, so that a free pin such as scan_en has paths
  set ports {}
  dict for {name types} $pins {
    lappend ports [get_ports $name]
  }
  set_input_delay 0 -clock clk_1g $ports

  set slacks [dict create]
  foreach state {derated plain} {
    if {$state eq "plain"} {
      unset_timing_derate
    }
    dict for {name types} $pins {
      foreach type $types {
        set side [expr {$type eq "setup_rising" ? "max" : "min"}]
        dict set slacks $name $type $state [view_pin_slack $name $side]
      }
    }
  }

  set patched 0
  set largest 0.0
  dict for {name types} $pins {
    set start [string first "    pin(\"$name\") \{" $text]
    set end [string first "\n    \}\n" $text $start]
    set group [string range $text $start $end]
    foreach type $types {
      set derated [dict get $slacks $name $type derated]
      set plain [dict get $slacks $name $type plain]
      set delta [expr {$plain - $derated}]
      if {$delta < 0} {
        utl::error FLW 103 [format "view derate: %s %s slack is %.1f ps better with derates than without" $name $type [expr {-$delta}]]
      }
      set largest [expr {max($largest, $delta)}]
      # the group of this type: its scalar rise and fall values move by the difference
      set type_at [string first "timing_type : $type;" $group]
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
