source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

read_verilog $build_dir/synth.v
link_design $level
set block [ord::get_db_block]

# own area from the netlist, with each flop counted as its scan twin
set own_area 0.0
set flop_count 0
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] in $hardened_blocks} {
    lappend partitions [$inst getName]
  } elseif {[$master getName] eq $flop_cell} {
    incr flop_count
  } else {
    set own_area [expr {$own_area + $area}]
    if {[$master isBlock]} {
      lappend memories $inst
    }
  }
}
set own_area [expr {$own_area + $flop_count * $scan_flop_area}]
set partitions [lsort -dictionary $partitions]
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {[$partition_master getWidth] / 1000.0}]
set partition_height [expr {[$partition_master getHeight] / 1000.0}]

# The die is the largest 2:1 outline within the area limit, on whole sites and rows. The partitions
# abut in pairs, and the width left over becomes the memory column between ports 1 and 2.
set site_width 0.216
set row_height 0.27
set core_width [expr {floor(sqrt(2.0 * $die_area_limit) / $site_width) * $site_width}]
while {1} {
  set core_height [expr {ceil($core_width / $die_aspect / $row_height - 1e-6) * $row_height}]
  if {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin) <= $die_area_limit} break
  set core_width [expr {$core_width - $site_width}]
}

# partition origins on the M5 pitch, so that their pins fall on the top's tracks
set pitch 0.048
set core_east [expr {$core_margin + $core_width}]
set x0 [expr {ceil($core_margin / $pitch - 1e-6) * $pitch}]
set x1 [expr {ceil(($x0 + $partition_width) / $pitch - 1e-6) * $pitch}]
set x3 [expr {floor(($core_east - $partition_width) / $pitch + 1e-6) * $pitch}]
set x2 [expr {floor(($x3 - $partition_width) / $pitch + 1e-6) * $pitch}]
set partition_x [list $x0 $x1 $x2 $x3]
set column_x [expr {$x1 + $partition_width}]
set macro_column [expr {$x2 - $column_x}]
set partition_area [expr {[llength $partitions] * $partition_width * $partition_height}]
set band [expr {$core_height - $partition_height - $transmit_strip}]
set utilization [expr {$own_area / ($core_width * $core_height - $partition_area)}]
utl::info FLW 30 [format "own cells and memories %.1f um2: core %.3f x %.3f um, column %.3f um, band %.2f um, utilization %.3f" \
  $own_area $core_width $core_height $macro_column $band $utilization]
set memory_width 0.0
foreach inst $memories {
  set memory_width [expr {max($memory_width, [[$inst getMaster] getWidth] / 1000.0)}]
}
if {$macro_column < $memory_width + 2 * $macro_halo} {
  utl::error FLW 31 "a memory column of $macro_column um is too narrow for the memory pairs"
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_east [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions in port order along the south edge
set partition_y [expr {$core_margin + $transmit_strip}]
foreach name $partitions x $partition_x {
  place_macro -macro_name $name -orientation R0 -exact -location [list $x $partition_y]
}

# One stack at the centre of the column, standing on the south edge, so that the column's upper part
# beside the band holds the lookup and the rest of the shared logic and the band is left to the buses.
# The packet-number memory is on top, as wide as a pair and pins facing west, and the association
# register files below it in abutting pairs, pins facing the channels on either side. Every origin
# lies on the M4 grid, so that every memory pin lies on an M4 track.
set column_center [expr {$column_x + $macro_column / 2.0}]
set stack_height 0.0
foreach inst $memories {
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / 1000.0}]
  set stack_height [expr {$stack_height + ([$master getName] eq "fakeram7_128x64" ? $height : $height / 2.0)}]
}
set y [expr {ceil($partition_y / $pitch - 1e-6) * $pitch + $stack_height}]
set files {}
foreach inst $memories {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram7_128x64"} {
    set y [expr {$y - [$master getHeight] / 1000.0}]
    place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list [expr {$column_center - [$master getWidth] / 2000.0}] $y]
  } else {
    lappend files [$inst getName]
  }
}
foreach {west east} [lsort -dictionary $files] {
  set master [[$block findInst $west] getMaster]
  set width [expr {[$master getWidth] / 1000.0}]
  set y [expr {$y - [$master getHeight] / 1000.0}]
  place_macro -macro_name $west -orientation R0 -exact -location [list [expr {$column_center - $width}] $y]
  place_macro -macro_name $east -orientation MY -exact -location [list $column_center $y]
}
check_macros

# Each transmit pin stands on the die edge straight below its partition pin, on the same M5 track.
set sides {}
foreach bterm [$block getBTerms] {
  dict lappend sides [pin_side [$bterm getName]] [$bterm getName]
}
foreach name [dict get $sides south] {
  set bterm [$block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $hardened_blocks} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
    }
  }
}

# fabric and time pins north, register and scan pins west within the band's height
set band_low [expr {$partition_y + $partition_height}]
set_io_pin_constraint -pin_names [lsort -dictionary [dict get $sides north]] -region top:* -group -order
set_io_pin_constraint -pin_names [lsort -dictionary [dict get $sides west]] -region left:$band_low-$die_height
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

replace_scan_flops scan_en

set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

# power grid: the partitions' M6 pins and the memories' M4 pins joined by M7 and M5 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 8.64 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants 45 nm between M6 and M7 cuts, wider than pdngen's default array
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram7_128x64} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
define_pdn_grid -name partitions -macro -cells $hardened_blocks
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen
check_supplies

write_db $build_dir/floorplan.odb
