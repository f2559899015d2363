lassign $argv source target pin_name factor

set handle [open $source r]
set text [read $handle]
close $handle

set start [string first "    pin(\"$pin_name\") \{" $text]
if {$start < 0} {
  error "$source has no pin $pin_name"
}
set end [string first "\n    \}\n" $text $start]

# delay tables of the pin's arcs, slews left alone
set lines {}
set table ""
set scaled 0
foreach line [split [string range $text $start $end] \n] {
  if {[regexp {^\s+(\w+)\(\w*\) \{} $line -> name]} {
    set table $name
  }
  if {$table in {cell_rise cell_fall} && [regexp {^(\s+values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] * $factor}]}]
    set line "$head[join $values ,]$tail"
    incr scaled
  }
  lappend lines $line
}
if {!$scaled} {
  error "$source: pin $pin_name has no delay table"
}

set handle [open $target w]
puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]][join $lines \n][string range $text [expr {$end + 1}] end]"
close $handle
puts "$target: $scaled delay tables of $pin_name scaled by $factor"
