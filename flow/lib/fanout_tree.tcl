# Fanout tree for a net with thousands of loads, such as scan_en. repair_design buffers such a net as a chain:
# at the top, scan_en passed 65 buffers in series and 40 more inside port 3, 5.3 ns in shift mode at SS. Here
# the loads are split in halves by position until each group has at most max_fanout, a buffer at each group's
# middle drives it, and the buffers are grouped the same way until the net's own driver is left with at most
# max_fanout of them.

# a point inside a macro moves to the nearest point just outside it
proc fanout_legal_point {x y} {
  foreach box $::fanout_macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
        [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# groups of at most size points, split in halves along the wider spread
proc fanout_groups {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [fanout_groups [lrange $sorted $first end] $size]]
}

proc build_fanout_tree {net max_fanout buffer_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set ::fanout_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::fanout_macro_boxes [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
        [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
    }
  }

  # points are {x y object kind}: a load pin, or a new buffer's input
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm load]
  }
  set load_count [llength $points]
  if {$load_count <= $max_fanout} {
    return 0
  }

  set created 0
  set level 0
  while {[llength $points] > $max_fanout} {
    set next {}
    foreach group [fanout_groups $points $max_fanout] {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lassign [fanout_legal_point [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
      set name ${prefix}_${level}_$created
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $group_net
      foreach point $group {
        set pin [lindex $point 2]
        if {[lindex $point 3] eq "load"} {
          $pin disconnect
        }
        $pin connect $group_net
      }
      lappend next [list $x $y [$buffer findITerm A] input]
      incr created
    }
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $net
  }
  utl::info FLW 150 [format "%s: %d loads take a tree of %d buffers in %d levels" [$net getName] $load_count $created $level]
  return $created
}

# buffers that placement's repair put on the net go, and their loads return to it
proc fanout_flatten {net} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        if {[llength [$output_net getBTerms]] > 0} {
          continue
        }
        foreach load [$output_net getITerms] {
          if {![$load isOutputSignal]} {
            $load disconnect
            $load connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
      } else {
        odb::dbInst_destroy $inst
      }
      incr removed
      set again 1
      break
    }
  }
  return $removed
}
