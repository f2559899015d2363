# One table of an output's timing group: {index values}
proc output_arc_table {group name} {
  if {![regexp "\n        $name\\(\\w+\\) \\{\\s*index_1\\(\"(\[^\"\]*)\"\\);\\s*values\\(\"(\[^\"\]*)\"\\);\\s*\\}" $group \
          -> index values]} {
    utl::error FLW 181 "output arc timing: a timing group has no one-dimensional $name table"
  }
  return [list [lmap value [split $index ,] {string trim $value}] [lmap value [split $values ,] {string trim $value}]]
}

proc replace_arc_values {group name values} {
  set values_at [string first "values(\"" $group [string first "\n        $name\(" $group]]
  set values_end [string first "\")" $group $values_at]
  set numbers [join [lmap value $values {format %.5f $value}] ,]
  return "[string range $group 0 [expr {$values_at + 7}]]$numbers[string range $group $values_end end]"
}

# Latest or earliest arrival at an output port in ps after the clock edge that launched it, as
# {clock edge transition} -> arrival
proc output_port_arrivals {port_name side} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port_name]] vertices] 0]
  set found [dict create]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ \\S+ \[\\^v\]$side (\\S+) (\[\\^v\]) " [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      set key [list $clock $edge $transition]
      if {![dict exists $found $key] || [tcl::mathfunc::$side $arrival [dict get $found $key]] != [dict get $found $key]} {
        dict set found $key $arrival
      }
    }
    $paths finish
  }
  return $found
}

# write_timing_model times each output with no load on its port and adds the load through the driving cell's
# own table, so the wire from that cell to the port neither slows with the load nor degrades the slew. On
# scan_out[29] at SS that wire takes 84.5 ps in flat timing and 48.2 ps in the model. It also writes the latest
# arrival only, which a reader then takes for the earliest as well (fab_port_ready[3] at SS: 21.2 ps late).
# The clock-to-output arcs are therefore timed again at every load of their tables, wire included, and a
# second library holds the earliest arrivals for a reader's minimum analysis.
proc write_output_arcs {lib_file min_lib_file parasitics} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle

  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] [get_name $clock]
    }
  }

  # outputs with their wire capacitance, load index, clock edge and kind: a data output has one arc from a
  # clock edge, a forwarded clock one combinational arc from its master clock. The partition's tx_clk has
  # no generated clock on its port, so it is timed from its master's edges like a data output.
  set outputs [dict create]
  set position 0
  while {[regexp -start $position -indices {\n    pin\("([^"]+)"\) \{\n      direction : output;\n      capacitance : ([0-9.]+);} \
            $text match name_at capacitance_at]} {
    set name [string range $text {*}$name_at]
    set end [string first "\n    \}\n" $text [lindex $match 1]]
    if {$end < 0} {
      utl::error FLW 183 "output arc timing: the group of pin $name does not end"
    }
    set position $end
    set group [string range $text [lindex $match 0] $end]
    if {[string first "timing() \{" $group] < 0} continue
    set arcs [regexp -all -inline {related_pin : "([^"]+)";\s*(?:timing_sense : \w+;\s*)?timing_type : (\w+);} $group]
    set arcs [lmap {whole related type} $arcs {list $related $type}]
    lassign [lindex $arcs 0] related type
    set kind [expr {[dict exists $clock_ports $name] ? "clock" : $type eq "combinational" ? "forwarded" : "data"}]
    set types [dict get {data {rising_edge falling_edge} clock combinational forwarded combinational} $kind]
    if {[llength $arcs] != 1 || $type ni $types || ![dict exists $clock_ports $related]} {
      utl::error FLW 182 "output arc timing: $name has not exactly one arc of type [join $types { or }] from a clock"
    }
    if {[llength [lsort -unique [regexp -all -inline {index_1\("[^"]*"\)} $group]]] != 1} {
      utl::error FLW 183 "output arc timing: the tables of $name have more than one load index"
    }
    # a forwarded clock's port carries the arrivals of its own generated clock
    set clock [dict get $clock_ports [expr {$kind eq "clock" ? $name : $related}]]
    dict set outputs $name [list [string range $text {*}$capacitance_at] [lindex [output_arc_table $group cell_rise] 0] \
                              $clock [expr {$type eq "falling_edge" ? "fall" : "rise"}] $kind]
  }
  if {![llength [lsearch -all -index 4 [dict values $outputs] data]]} {
    utl::error FLW 184 "output arc timing: $lib_file has no output with a clock-to-output arc"
  }
  set points [llength [lindex [dict values $outputs] 0 1]]
  dict for {name entry} $outputs {
    if {[llength [lindex $entry 1]] != $points} {
      utl::error FLW 183 "output arc timing: the load index of $name has not $points points"
    }
  }

  # A load of the index is the wire's capacitance, which the reader takes from the pin, plus the load on
  # the port. The timer keeps a wire's reduced parasitics when a port load changes, so the parasitics are
  # read or estimated again at every point. The derates stay out, as write_timing_model leaves them out.
  unset_timing_derate
  set arrivals [dict create]
  set slews [dict create]
  for {set point 0} {$point < $points} {incr point} {
    dict for {name entry} $outputs {
      lassign $entry wire_load index
      set_load [expr {max(0.0, [lindex $index $point] - $wire_load)}] [get_ports $name]
    }
    {*}$parasitics
    sta::find_timing
    dict for {name entry} $outputs {
      foreach side {max min} {
        dict set arrivals $name $point $side [output_port_arrivals $name $side]
        foreach transition {rise fall} {
          dict set slews $name $point $side $transition [get_property [get_ports $name] slew_${side}_$transition]
        }
      }
    }
  }

  # A data output takes the timed arrivals and slews, and a clock on its own port keeps the writer's arc and
  # takes the timed difference of earliest and latest for its minimum library. Points below the wire's
  # capacitance keep the writer's slope, moved to meet the figure with no load on the port. There the
  # writer's latest arrival and the timed one must agree.
  set min_text $text
  set largest_shift 0.0
  dict for {name entry} $outputs {
    lassign $entry wire_load index clock edge kind
    set start [string first "    pin(\"$name\") \{" $text]
    set end [string first "\n    \}\n" $text $start]
    set group [string range $text $start $end]
    set min_group $group
    set first [expr {[lsearch -real -bisect $index $wire_load] + 1}]
    set low [expr {max(0, min($first, $points - 1) - 1)}]
    set high [expr {$low + 1}]
    foreach {table transition} {cell_rise rise rise_transition rise cell_fall fall fall_transition fall} {
      set values [lindex [output_arc_table $group $table] 1]
      set writer [expr {[lindex $values $low] + ([lindex $values $high] - [lindex $values $low]) \
                          * ($wire_load - [lindex $index $low]) / ([lindex $index $high] - [lindex $index $low])}]
      foreach side {max min} {
        set measured {}
        for {set point 0} {$point < $points} {incr point} {
          if {[string match cell_* $table]} {
            set found [dict get $arrivals $name $point $side]
            set keys [dict keys $found [list $clock * $transition]]
            if {$kind eq "data"} {
              set keys [dict keys $found [list $clock $edge $transition]]
            }
            if {[llength $keys] != 1} {
              utl::error FLW 185 "output arc timing: $name has [llength $keys] $side $transition arrivals from $clock, not one"
            }
            lappend measured [dict get $found [lindex $keys 0]]
          } else {
            lappend measured [dict get $slews $name $point $side $transition]
          }
        }
        dict set timed $side $measured
      }
      if {$kind eq "clock"} {
        set min_group [replace_arc_values $min_group $table \
                         [lmap value $values earliest [dict get $timed min] latest [dict get $timed max] {
                           expr {$value + $earliest - $latest}
                         }]]
        continue
      }
      if {$first > 0 && [string match cell_* $table]} {
        set largest_shift [expr {max($largest_shift, abs([lindex [dict get $timed max] 0] - $writer))}]
      }
      foreach side {max min} {
        set measured [dict get $timed $side]
        set shift [expr {[lindex $measured 0] - $writer}]
        set new_values {}
        for {set point 0} {$point < $points} {incr point} {
          lappend new_values [expr {$point < $first ? [lindex $values $point] + $shift : [lindex $measured $point]}]
        }
        if {$side eq "max"} {
          set group [replace_arc_values $group $table $new_values]
        } else {
          set min_group [replace_arc_values $min_group $table $new_values]
        }
      }
    }
    set text "[string range $text 0 [expr {$start - 1}]]$group[string range $text [expr {$end + 1}] end]"
    set min_start [string first "    pin(\"$name\") \{" $min_text]
    set min_end [string first "\n    \}\n" $min_text $min_start]
    set min_text "[string range $min_text 0 [expr {$min_start - 1}]]$min_group[string range $min_text [expr {$min_end + 1}] end]"
  }
  if {$largest_shift > 1.0} {
    utl::error FLW 187 [format "output arc timing: with no port load an arrival differs from write_timing_model's by %.1f ps" \
                          $largest_shift]
  }

  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  if {![regsub -line {^library \(([^)]+)\)} $min_text {library (\1_min)} min_text]} {
    utl::error FLW 188 "output arc timing: $lib_file has no library group"
  }
  set handle [open $min_lib_file w]
  puts -nonewline $handle $min_text
  close $handle
  utl::info FLW 186 [format "%s: %d clock-to-output arcs timed again with their port wires, within %.2f ps of the writer at no port load" \
                       $lib_file [llength [lsearch -all -regexp -index 4 [dict values $outputs] {^(data|forwarded)$}]] $largest_shift]
  utl::info FLW 189 "$min_lib_file: earliest arrivals of [dict size $outputs] outputs, forwarded clocks among them"
}
