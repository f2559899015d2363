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

# The partitions' row sets the width, with each narrow channel two keep-outs wide, and the core is
# twice as wide as tall. The level's own cells then fill less of it than a core sized for them would.
# A plain channel along the west edge takes the register and scan nets up to the band, since port 0
# would otherwise leave them only the top layer. Each partition's origin sits on the M5 pitch, so
# that its pins fall on the top's tracks.
set pitch 0.048
set x [expr {ceil(($core_margin + $west_channel) / $pitch) * $pitch}]
set partition_x {}
foreach name $partitions gap [list [expr {2 * $macro_halo}] $macro_column [expr {2 * $macro_halo}] 0] {
  lappend partition_x $x
  set x [expr {ceil(($x + $partition_width + $gap) / $pitch - 1e-6) * $pitch}]
}
set east_edge [expr {[lindex $partition_x end] + $partition_width}]
set core_width [expr {ceil(($east_edge - $core_margin) / 0.216 - 1e-6) * 0.216}]
set core_height [expr {ceil($core_width / $die_aspect / 0.27) * 0.27}]

# With an area limit the die is the largest 2:1 outline within it, on whole sites and rows. Ports 2 and 3
# then stand from the east edge of the core, and the memory column takes the width left between ports 1 and 2.
if {$die_area_limit ne ""} {
  set core_width [expr {floor(sqrt($die_aspect * $die_area_limit) / 0.216) * 0.216}]
  while {1} {
    set core_height [expr {ceil($core_width / $die_aspect / 0.27 - 1e-6) * 0.27}]
    if {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin) <= $die_area_limit} {
      break
    }
    set core_width [expr {$core_width - 0.216}]
  }
  set x3 [expr {floor(($core_margin + $core_width - $partition_width) / $pitch + 1e-6) * $pitch}]
  set x2 [expr {floor(($x3 - $partition_width - 2 * $macro_halo) / $pitch + 1e-6) * $pitch}]
  set partition_x [lreplace $partition_x 2 3 $x2 $x3]
}
set partition_area [expr {[llength $partitions] * $partition_width * $partition_height}]
set channel [expr {[lindex $partition_x 1] - [lindex $partition_x 0] - $partition_width}]
set column [expr {[lindex $partition_x 2] - [lindex $partition_x 1] - $partition_width}]
set band [expr {$core_height - $partition_height - $transmit_strip}]
set utilization [expr {$own_area / ($core_width * $core_height - $partition_area)}]
utl::info FLW 30 [format "own cells and memories %.1f um2: core %.3f x %.3f um, channels %.3f um, band %.2f um, utilization %.3f" \
  $own_area $core_width $core_height $channel $band $utilization]
if {$channel < 2 * $macro_halo - 1e-6 || $channel >= 12.0 || $west_channel >= 12.0 || $band < $band_minimum} {
  utl::error FLW 31 "partitions of $partition_width x $partition_height um do not fit this core"
}

# the memory column with its halos against the widest memory
set memory_width 0.0
foreach inst $memories {
  set memory_width [expr {max($memory_width, [[$inst getMaster] getWidth] / 1000.0)}]
}
utl::info FLW 32 [format "memory column %.3f um for memories up to %.2f um wide with %.2f um halos" $column $memory_width $macro_halo]
if {$column < $memory_width + 2 * $macro_halo} {
  utl::error FLW 33 [format "memory column of %.3f um is narrower than %.2f um memories with %.2f um halos" \
    $column $memory_width $macro_halo]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions in port order along the south edge, the memory column between ports 1 and 2
set partition_y [expr {$core_margin + $transmit_strip}]
foreach name $partitions x $partition_x {
  place_macro -macro_name $name -orientation R0 -exact -location [list $x $partition_y]
}
set column_x [expr {[lindex $partition_x 1] + $partition_width}]
set macro_column [expr {[lindex $partition_x 2] - $column_x}]

# One solid stack at the centre of the column, its top level with the partitions' north edges so that the
# band stays open from end to end. The packet-number memory is on top, with its pins facing west like the
# association register files' west column; those stand in abutting pairs below, pins facing the channels on
# either side. The memories keep their own orientation, since their pins are 24 nm squares on M4 that the
# router can reach only along an M4 track out of the macro: turned to face the band, the packet-number
# memory's pins had no access point (DRT-0073).
set column_center [expr {$column_x + $macro_column / 2.0}]

# The memories' pins are 24 nm squares on M4, 60 nm above a multiple of 48 nm from each macro's origin. The
# stack's top is taken down onto the 48 nm grid so that every pin lies on an M4 track: off the tracks, the
# router found no path to them (DRT-0255).
set track_pitch 0.048
set y [expr {floor(($partition_y + $partition_height) / $track_pitch + 1e-6) * $track_pitch}]
set files {}
foreach inst $memories {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram7_128x64"} {
    set y [expr {$y - [$master getHeight] / 1000.0}]
    set width [expr {[$master getWidth] / 1000.0}]
    set x [expr {min($column_center - $width / 2.0, max($column_center - $width, $column_x + $macro_halo))}]
    place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list $x $y]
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

# pins: fabric and time north, register and scan west, each transmit port below its partition
set sides {}
foreach bterm [$block getBTerms] {
  dict lappend sides [pin_side [$bterm getName]] [$bterm getName]
}
set_io_pin_constraint -pin_names [lsort -dictionary [dict get $sides north]] -region top:* -group -order

# the register and scan pins beside the upper half of port 0, where the west channel leads to the band
set west_low [expr {$partition_y + $partition_height / 2.0}]
set west_high [expr {$core_margin + $core_height}]
set_io_pin_constraint -pin_names [lsort -dictionary [dict get $sides west]] -region left:$west_low-$west_high -group -order
foreach name $partitions {
  regexp {(\d+)$} $name -> port
  set box [[$block findInst $name] getBBox]
  set_io_pin_constraint -pin_names [lsort -dictionary [lsearch -all -inline [dict get $sides south] tx${port}_*]] \
    -region bottom:[expr {[$box xMin] / 1000.0}]-[expr {[$box xMax] / 1000.0}] -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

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
