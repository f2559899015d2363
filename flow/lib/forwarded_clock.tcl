# A forwarded clock leaves the block through a clock mux and buffers only, but write_timing_model gives its
# output a rising_edge and a falling_edge arc from the clock pin, each with the opposite edge's delay less
# half a period (a rise 503 ps before the falling edge). A generated clock at the top then takes that
# negative delay as its latency, and the forwarded clock reads 470 ps early. This proc rewrites the pin's
# two arcs as one combinational clock arc: the rise from the rising_edge arc, the fall from the falling_edge
# arc. It stops the run if the pin does not have exactly those two arcs.
proc forwarded_clock_table {body name} {
  set first [string first "        $name\(" $body]
  if {$first < 0} {
    utl::error FLW 95 "a forwarded clock arc has no $name table"
  }
  set last [string first "\n        \}" $body $first]
  return [string range $body $first [expr {$last + 9}]]
}

proc combine_forwarded_clock_arcs {lib_file pin_name clock_name} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle

  set start [string first "    pin(\"$pin_name\") \{" $text]
  if {$start < 0} {
    utl::error FLW 90 "$lib_file has no pin $pin_name"
  }
  # the pin group ends at the first line that closes it at its own indent
  set end [string first "\n    \}\n" $text $start]
  if {$end < 0} {
    utl::error FLW 91 "$lib_file: the group of pin $pin_name does not end"
  }
  set group [string range $text $start [expr {$end + 6}]]

  # split the pin group into its timing groups
  set arcs [dict create]
  set position 0
  while {[set open_at [string first "      timing() \{" $group $position]] >= 0} {
    set close_at [string first "\n      \}" $group $open_at]
    set body [string range $group $open_at [expr {$close_at + 7}]]
    if {![regexp {related_pin : "([^"]+)";} $body -> related] || ![regexp {timing_type : (\w+);} $body -> type]} {
      utl::error FLW 92 "$lib_file: a timing group of pin $pin_name has no related pin or type"
    }
    if {$related ne $clock_name || [dict exists $arcs $type]} {
      utl::error FLW 93 "$lib_file: pin $pin_name has an unexpected arc from $related ($type)"
    }
    dict set arcs $type $body
    set position [expr {$close_at + 8}]
  }
  if {[lsort [dict keys $arcs]] ne {falling_edge rising_edge}} {
    utl::error FLW 94 "$lib_file: pin $pin_name has arcs [dict keys $arcs], not one rising_edge and one falling_edge"
  }

  set rising [dict get $arcs rising_edge]
  set falling [dict get $arcs falling_edge]
  set combined "      timing() \{\n        related_pin : \"$clock_name\";\n        timing_sense : positive_unate;\n"
  append combined "        timing_type : combinational;\n"
  append combined "[forwarded_clock_table $rising cell_rise]\n[forwarded_clock_table $rising rise_transition]\n"
  append combined "[forwarded_clock_table $falling cell_fall]\n[forwarded_clock_table $falling fall_transition]\n      \}"

  set first [string first "      timing() \{" $group]
  set last [expr {[string last "\n      \}" $group] + 8}]
  set new_group "[string range $group 0 [expr {$first - 1}]]$combined[string range $group $last end]"
  set text "[string range $text 0 [expr {$start - 1}]]$new_group[string range $text [expr {$end + 7}] end]"

  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 96 "$lib_file: $pin_name now follows $clock_name through one combinational arc"
}
