# Only the memories' own unit keeps registers in the memory column. The placer had put fabric-ingress registers
# between the memories, where their leaf clock net ran round the stack (clock-pin slew 146.7 ps at TT, port
# skew 64.3 ps at SS). The column spans the channel between the partitions on either side of the memories,
# from the partitions' south edge to the top of the stack, and any other unit's register there moves up to
# the band. Gates carry no unit in their names and stay where the placer put them.
set block [ord::get_db_block]
set memory_boxes {}
set memory_units {}
set partition_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in $hardened_blocks} {
    lappend partition_boxes [$inst getBBox]
  } else {
    lappend memory_boxes [$inst getBBox]
    dict set memory_units [lindex [split [$inst getName] .] 0] 1
  }
}
if {[llength $memory_boxes] == 0 || [llength $partition_boxes] == 0} {
  utl::error FLW 152 "the memory column needs memories and partitions, found [llength $memory_boxes] and [llength $partition_boxes]"
}
set memory_x_min [tcl::mathfunc::min {*}[lmap box $memory_boxes {$box xMin}]]
set memory_x_max [tcl::mathfunc::max {*}[lmap box $memory_boxes {$box xMax}]]
set column_top [tcl::mathfunc::max {*}[lmap box $memory_boxes {$box yMax}]]
set column_x_min 0
set column_x_max [[$block getDieArea] xMax]
set column_y_min [[$block getDieArea] yMax]
foreach box $partition_boxes {
  if {[$box xMax] <= $memory_x_min} {
    set column_x_min [expr {max($column_x_min, [$box xMax])}]
  } elseif {[$box xMin] >= $memory_x_max} {
    set column_x_max [expr {min($column_x_max, [$box xMin])}]
  }
  set column_y_min [expr {min($column_y_min, [$box yMin])}]
}

set moved 0
set band_y [expr {$column_top + 1000}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm CLK] eq "NULL" || [$inst getPlacementStatus] ni {PLACED}} {
    continue
  }
  if {[dict exists $memory_units [lindex [split [$inst getName] .] 0]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $column_x_min && $x < $column_x_max && $y >= $column_y_min && $y < $column_top} {
    $inst setLocation $x $band_y
    incr moved
  }
}
utl::info FLW 153 [format "memory column %.1f to %.1f um by %.1f to %.1f um kept for %s: %d other registers moved to the band" \
  [expr {$column_x_min / 1000.0}] [expr {$column_x_max / 1000.0}] [expr {$column_y_min / 1000.0}] \
  [expr {$column_top / 1000.0}] [join [dict keys $memory_units]] $moved]
