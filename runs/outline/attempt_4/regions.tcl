# The band's units are held in regions along the band in the order of the data flow, each beside the pins
# or macros it serves, so that no unit spreads along the whole band. Registers keep their unit's name, and
# a gate joins a unit when every named cell it reaches within two steps belongs to that unit. Clock gates,
# the reset synchronizer, the shared configuration bus and later buffers join no unit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# partitions, memories and the band above them
set partition_boxes {}
set memory_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] in $hardened_blocks} {
    regexp {(\d+)$} [$inst getName] -> port
    dict set partition_boxes $port [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $partition_boxes] != 4 || [llength $memory_boxes] == 0} {
  utl::error FLW 160 "regions need four partitions and the memories, found [dict size $partition_boxes] and [llength $memory_boxes]"
}
set halo [expr {round($macro_halo * $dbu)}]
set band_low [expr {[tcl::mathfunc::max {*}[lmap {port box} $partition_boxes {lindex $box 3}]] + $halo}]
set band_high [$core yMax]
set column_low [expr {[lindex [dict get $partition_boxes 1] 2] + $halo}]
set column_high [expr {[lindex [dict get $partition_boxes 2] 0] - $halo}]
set column_center [expr {($column_low + $column_high) / 2}]

# pin groups by interface
proc pin_center {pattern} {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 161 "no pin matches $pattern"
  }
  return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}
set fabric_x [pin_center fab_*]
set time_x [pin_center tod_*]

# the middle of each partition's north pins
set port_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hardened_blocks} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> port
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" && [[$iterm getBBox] yMax] == [[$inst getBBox] yMax]} {
      lappend xs [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    }
  }
  dict set port_pins $port [expr {[llength $xs] ? ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 : ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
}

# units by register name
proc unit_of {name} {
  if {[regexp {^u_header_builder\.ing_(data|keep|valid|last|head|discard)\[(\d+)\]} $name -> field bit]} {
    return port[expr {$bit / ($field eq "data" ? 64 : $field eq "keep" ? 8 : 1)}]
  }
  if {[regexp {^(cfg_rdata|cfg_rvalid|ing_ready|ing_space|port_cfg_valid)\[(\d+)\]} $name -> field bit]} {
    return port[expr {$field eq "cfg_rdata" ? $bit / 32 : $bit}]
  }
  foreach {prefix unit} {
    u_fabric_ingress. fabric staging_enable fabric
    u_header_builder. header header_enable header
    u_assoc_lookup. lookup lookup_enable lookup
    u_tod_counter. time
    u_register_unit. register
  } {
    if {[string first $prefix $name] == 0} {
      return $unit
    }
  }
  return ""
}

set unit {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [string match *ICG* [$master getName]] || [string match *_gate* [$inst getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^_\d+_$} $name]} {
    lappend gates $inst
  } elseif {[set label [unit_of $name]] ne ""} {
    dict set unit $inst $label
  }
}
set named [dict size $unit]

# gates take the unit of their neighbours, over nets of up to 32 pins outside the clock
set neighbours {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL} || [$net getITermCount] > 32} {
    continue
  }
  set insts [lmap iterm [$net getITerms] {$iterm getInst}]
  foreach inst $insts {
    dict lappend neighbours $inst {*}$insts
  }
}
foreach round {1 2} {
  set found {}
  foreach inst $gates {
    if {[dict exists $unit $inst] || ![dict exists $neighbours $inst]} {
      continue
    }
    set labels {}
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $unit $other]} {
        dict set labels [dict get $unit $other] 1
      }
    }
    if {[dict size $labels] == 1} {
      dict set found $inst [lindex [dict keys $labels] 0]
    }
  }
  set unit [dict merge $unit $found]
}

set band_height [expr {$band_high - $band_low}]
set anchors [list register [$core xMin] \
                  port0 [dict get $port_pins 0] \
                  port1 [dict get $port_pins 1] \
                  fabric $fabric_x \
                  header [expr {($fabric_x + $column_center) / 2}] \
                  lookup $column_center \
                  time $time_x \
                  port2 [dict get $port_pins 2] \
                  port3 [dict get $port_pins 3]]

# each unit's area, and its region's width at the band's height
set area {}
set members {}
foreach label [dict keys $anchors] {
  dict set area $label 0
  dict set members $label {}
}
dict for {inst label} $unit {
  set master [$inst getMaster]
  dict incr area $label [expr {[$master getWidth] * [$master getHeight]}]
  dict lappend members $label $inst
}

set total_area [::tcl::mathop::+ {*}[dict values $area]]
set region_density [expr {max(0.5, $total_area / (0.85 * [$core dx] * $band_height))}]
if {$region_density > 0.8} {
  utl::error FLW 162 [format "the band's units need %.0f um2 at 80%% density, the band has %.0f um2" \
    [expr {$total_area / 0.8 / $dbu / $dbu}] [expr {[$core dx] * $band_height / double($dbu) / $dbu}]]
}
utl::info FLW 165 [format "regions at %.2f density in a band of %.2f um" $region_density [expr {$band_height / double($dbu)}]]
set order {}
dict for {label x} $anchors {
  set width [expr {round(double([dict get $area $label]) / $region_density / $band_height)}]
  if {$label eq "lookup"} {
    set width [expr {max($width, $column_high - $column_low)}]
  }
  set width [expr {max($width, 2 * $halo)}]
  lappend order [list $label [expr {$label eq "register" ? $x + $width / 2 : $x}] $width]
}
set order [lsort -real -index 1 $order]

# Intervals keep the anchors' order and sit as near their anchors as the others allow, weighted by width:
# neighbours that overlap merge into one row centred on their weighted mean, held within the core.
set clusters {}
foreach item $order {
  lassign $item label x width
  set cluster [list [list $label] $width [expr {double($width)}] [expr {$width * ($x - $width / 2.0)}]]
  while {1} {
    lassign $cluster labels cluster_width weight moment
    set low [expr {min(max($moment / $weight, [$core xMin]), [$core xMax] - $cluster_width)}]
    if {[llength $clusters] == 0} {
      break
    }
    lassign [lindex $clusters end] last_labels last_width last_weight last_moment
    set last_low [expr {min(max($last_moment / $last_weight, [$core xMin]), [$core xMax] - $last_width)}]
    if {$last_low + $last_width <= $low} {
      break
    }
    set cluster [list [concat $last_labels $labels] [expr {$last_width + $cluster_width}] \
      [expr {$last_weight + $weight}] [expr {$last_moment + $moment - $weight * $last_width}]]
    set clusters [lrange $clusters 0 end-1]
  }
  lappend clusters $cluster
}
set widths {}
foreach item $order {
  dict set widths [lindex $item 0] [lindex $item 2]
}
set pushed {}
foreach cluster $clusters {
  lassign $cluster labels cluster_width weight moment
  set low [expr {round(min(max($moment / $weight, [$core xMin]), [$core xMax] - $cluster_width))}]
  foreach label $labels {
    lappend pushed [list $label $low [dict get $widths $label]]
    incr low [dict get $widths $label]
  }
}

# Regions lie in the band, the register unit's reaching down the west channel to its pins. The lookup's
# stays out of the memory column: the strips beside the stack are a few microns wide and 122 um deep, and
# at 110,000 um2 the lookup cells that global placement put there could not be legalized (DPL-0036).
set west_low [expr {round(([lindex [dict get $partition_boxes 0] 1] + [lindex [dict get $partition_boxes 0] 3]) / 2)}]
foreach item $pushed {
  lassign $item label low width
  set region [odb::dbRegion_create $block $label]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low $band_low [expr {$low + $width}] $band_high
  if {$label eq "register" && [lindex [dict get $partition_boxes 0] 0] - $halo > [$core xMin]} {
    odb::dbBox_create $region [$core xMin] $west_low [expr {[lindex [dict get $partition_boxes 0] 0] - $halo}] $band_low
  }
  set group [odb::dbGroup_create $region $label]
  foreach inst [dict get $members $label] {
    $group addInst $inst
  }
  utl::info FLW 163 [format "region %-8s %7.2f to %7.2f um: %4d cells, %6.1f um2" $label \
    [expr {$low / double($dbu)}] [expr {($low + $width) / double($dbu)}] [llength [dict get $members $label]] \
    [expr {[dict get $area $label] / double($dbu) / $dbu}]]
}
utl::info FLW 164 "$named registers named and [expr {[dict size $unit] - $named}] gates joined by their neighbours, [expr {[llength $gates] - [dict size $unit] + $named}] gates free"
