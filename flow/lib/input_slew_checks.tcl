# Setup and hold values of a timing view by input slew; see timing_view.tcl.

# Slack change of each check from an ideal input slope to each slew, as {pin {related {type {transition shifts}}}}.
# The pins are timed from an input delay on their related clock, as for the derates, with the constraints'
# derates still applied. A transition without a path has no value in the view either (rst_n falling).
proc input_slew_shifts {lib_file slews} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set pins [view_checked_pins $text]
  if {[dict size $pins] == 0} {
    utl::error FLW 121 "input slew checks: $lib_file has no pin with a setup or hold value"
  }

  # a port's slack does not tell its clocks apart, so every pin takes one related clock
  dict for {name checks} $pins {
    set clocks [lsort -unique [lmap check $checks {lindex $check 0}]]
    if {[llength $clocks] != 1} {
      utl::error FLW 122 "input slew checks: $name is checked against [join $clocks { and }], not one clock"
    }
    set ports [get_ports $name]
    unset_input_delay $ports
    set_input_delay 0 -clock [get_clocks [lindex $clocks 0]] $ports
  }

  set ports [get_ports [dict keys $pins]]
  set slacks [dict create]
  foreach slew [concat 0 $slews] {
    set_input_transition $slew $ports
    dict for {name checks} $pins {
      foreach check $checks {
        lassign $check related type
        set side [expr {$type eq "setup_rising" ? "max" : "min"}]
        foreach transition {rise fall} {
          set slack [get_property [get_ports $name] slack_${side}_$transition]
          if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict lappend slacks [list $name $related $type $transition] $slack
          }
        }
      }
    }
  }
  set_input_transition 0 $ports

  set shifts [dict create]
  set largest 0.0
  dict for {key values} $slacks {
    if {[llength $values] != [llength $slews] + 1} {
      utl::error FLW 123 "input slew checks: [join $key { }] has a path at [llength $values] of [expr {[llength $slews] + 1}] slews"
    }
    set ideal [lindex $values 0]
    set moved [lmap slack [lrange $values 1 end] {expr {$ideal - $slack}}]
    dict set shifts {*}$key $moved
    foreach shift $moved {
      set largest [expr {max($largest, abs($shift))}]
    }
  }
  utl::info FLW 124 [format "input slew checks: %d values timed at %d slews, moved by at most %.1f ps" \
                       [dict size $slacks] [llength $slews] $largest]
  return $shifts
}

# Each scalar setup and hold value becomes a table over the constrained pin's slew: the value at an ideal
# slope, which carries the derates by now, plus the slack lost at each slew.
proc write_input_slew_checks {lib_file slews shifts} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle

  set index [join [lmap slew $slews {format %.5f $slew}] {, }]
  set template "  lu_table_template(input_slew_check) \{\n    variable_1 : constrained_pin_transition;\n"
  append template "    index_1(\"$index\");\n  \}\n"
  set last [string last "\n  lu_table_template(" $text]
  if {$last < 0} {
    utl::error FLW 125 "input slew checks: $lib_file has no table template"
  }
  set after [expr {[string first "\n  \}\n" $text $last] + 5}]
  set text "[string range $text 0 [expr {$after - 1}]]$template[string range $text $after end]"

  set patched 0
  dict for {name checks} [view_checked_pins $text] {
    set start [string first "    pin(\"$name\") \{" $text]
    set end [string first "\n    \}\n" $text $start]
    if {$start < 0 || $end < 0} {
      utl::error FLW 126 "input slew checks: $lib_file has no pin group $name"
    }
    set group [string range $text $start $end]
    foreach check $checks {
      lassign $check related type
      set transitions [expr {[dict exists $shifts $name $related $type] ? [dict get $shifts $name $related $type] : {}}]
      if {![regexp -indices "related_pin : \"$related\";\\s*timing_type : $type;" $group type_at]} {
        utl::error FLW 126 "input slew checks: $name has no $type group on $related"
      }
      set type_at [lindex $type_at 0]
      set group_end [string first "\n      \}" $group $type_at]
      set body [string range $group $type_at $group_end]
      foreach {whole transition value} [regexp -all -inline {(rise|fall)_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}} $body] {
        if {![dict exists $transitions $transition]} {
          utl::error FLW 127 "input slew checks: $name $type on $related has a $transition value but no $transition path"
        }
        set moved [dict get $transitions $transition]
        set values [join [lmap shift $moved {format %.5f [expr {$value + $shift}]}] ,]
        set table "${transition}_constraint(input_slew_check) \{\n          index_1(\"$index\");\n"
        append table "          values(\"$values\");\n        \}"
        set body [string map [list $whole $table] $body]
        incr patched
      }
      set group "[string range $group 0 [expr {$type_at - 1}]]$body[string range $group [expr {$group_end + 1}] end]"
    }
    set text "[string range $text 0 [expr {$start - 1}]]$group[string range $text [expr {$end + 1}] end]"
  }

  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 128 "$lib_file: $patched setup and hold values tabled over [llength $slews] input slews up to [lindex $slews end] ps"
}
