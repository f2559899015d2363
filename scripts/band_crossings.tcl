if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  puts "BAND CHECK FAILED: no database to read ([expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : {DATABASE unset}}])"
  exit 1
}
set iterations [expr {[info exists ::env(ITERATIONS)] ? $::env(ITERATIONS) : {0 10}}]
set cut_step [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 20.0}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "BAND CHECK FAILED: $::env(DATABASE) holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the band lies between the partitions' north edges and the core's top
set band_low 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "egress_port"} {
    set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
  }
}
if {$band_low == 0} {
  puts "BAND CHECK FAILED: no placed partition in [$block getName]"
  exit 1
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "BAND CHECK FAILED: $unplaced cells are not placed"
  exit 1
}

# pin boxes of every signal net that reaches the band
set cuts {}
for {set x [expr {[$core xMin] + round($cut_step * $dbu)}]} {$x < [$core xMax]} {incr x [expr {round($cut_step * $dbu)}]} {
  lappend cuts $x
}
set classes {top block port}
foreach class $classes {
  foreach x $cuts {
    set crossings($class,$x) 0
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set class top
  set xs {}
  set y_max -1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set class block
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      set y_max [expr {max($y_max, [$box yMax])}]
    } else {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      set y_max [expr {max($y_max, $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    if {$class eq "top"} {
      set class port
    }
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  if {[llength $xs] < 2 || $y_max < $band_low} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  foreach x $cuts {
    if {$low < $x && $x < $high} {
      incr crossings($class,$x)
    }
  }
}

puts [format "band %.2f to %.2f um, cuts every %.0f um" [expr {double($band_low) / $dbu}] \
  [expr {double([$core yMax]) / $dbu}] $cut_step]
puts [format "%8s %8s %8s %8s %8s" cut top block port all]
set totals {}
foreach x $cuts {
  set top $crossings(top,$x)
  set with_block $crossings(block,$x)
  set with_port $crossings(port,$x)
  set all [expr {$top + $with_block + $with_port}]
  lappend totals $all
  dict lappend series top $top
  puts [format "%8.1f %8d %8d %8d %8d" [expr {double($x) / $dbu}] $top $with_block $with_port $all]
}
set maximum [tcl::mathfunc::max {*}$totals]
set mean [expr {double([::tcl::mathop::+ {*}$totals]) / [llength $totals]}]
set top_share [expr {double([::tcl::mathop::+ {*}[dict get $series top]]) / max(1, [::tcl::mathop::+ {*}$totals])}]
puts [format "CROSSINGS max %d mean %.1f top-only share %.2f" $maximum $mean $top_share]

# equal-effort global route: the flow's adjustment, a fixed number of congestion iterations
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach count $iterations {
  utl::teeStringBegin
  global_route -congestion_iterations $count -allow_congestion -verbose
  set text [utl::teeStringEnd]
  set layers {}
  set total ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(M\d+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> layer overflow]} {
      dict set layers $layer $overflow
    } elseif {[regexp {^\s*Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {
      set total $overflow
    }
  }
  if {$total eq "" || [dict size $layers] == 0} {
    puts "BAND CHECK FAILED: the router printed no overflow table at $count iterations"
    exit 1
  }
  puts "OVERFLOW iterations $count total $total [join [lmap {layer value} $layers {list $layer $value}]]"
}
puts "BAND CHECK DONE"
