set level $::env(LEVEL)
set database $::env(DATABASE)
set report_file $::env(REPORT)
file delete -force $report_file
if {![file readable $database]} {
  error "$database does not exist"
}

# targets of the requirements, held at sign-off as the floorplan check holds them at placement
set plan {
  egress_port {utilization 0.58 tolerance 0.03 slvt_share 0.32}
  banteng {utilization 0.52 tolerance 0.03 slvt_share 0.32}
}
set target [dict get $plan $level utilization]
set tolerance [dict get $plan $level tolerance]
set slvt_limit [dict get $plan $level slvt_share]

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# own cells and macros, partitions' footprints out of the core; taps, fill and decap are no logic
set cell_area 0.0
set macro_area 0.0
set footprints 0.0
set cells 0
set flavors {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$name eq "egress_port"} {
    set box [$inst getBBox]
    set footprints [expr {$footprints + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    dict incr flavors $flavor
  } else {
    error "$name of [$inst getName] is neither a kit cell nor a macro"
  }
}
if {!$cells} {
  error "$database holds no standard cells"
}

set utilization [expr {($cell_area + $macro_area) / ($core_area - $footprints)}]
set slvt_share [expr {double([dict get $flavors SL]) / $cells}]
set misses {}

set report [open $report_file w]
puts $report "$level from $database"
puts $report [format "core %.1f um2, partitions %.1f um2, cells %.1f um2, macros %.1f um2" \
                $core_area $footprints $cell_area $macro_area]
puts $report [format "utilization %.1f%%, target %.0f%% within %.0f points" \
                [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]
if {abs($utilization - $target) > $tolerance} {
  lappend misses [format "utilization %.1f%%" [expr {100 * $utilization}]]
}
puts $report [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%, at most %.0f%%)" $cells \
                [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL] \
                [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
if {$slvt_share > $slvt_limit} {
  lappend misses [format "SLVT share %.1f%%" [expr {100 * $slvt_share}]]
}
if {[llength $misses]} {
  puts $report "UTILIZATION FAIL $level: [join $misses {, }]"
} else {
  puts $report "UTILIZATION PASS $level"
}
close $report
puts [exec cat $report_file]
