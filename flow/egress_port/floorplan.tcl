source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

read_verilog $build_dir/synth.v
link_design $level
set block [ord::get_db_block]

# core size from the synthesized netlist, with each flop counted as its scan twin
set cell_area 0.0
set flop_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $flop_cell} {
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used_area [expr {$cell_area + $flop_count * $scan_flop_area + $macro_area}]
set core_width [expr {sqrt($used_area / $target_utilization / $core_aspect)}]
set core_width [expr {ceil($core_width / 0.216) * 0.216}]
set core_height [expr {ceil($core_width * $core_aspect / 0.27) * 0.27}]
utl::info FLW 10 [format "cells %.1f um2, %d scan flops, macros %.1f um2: core %.3f x %.3f um" \
  $cell_area $flop_count $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# banks in the northern corners, pins facing inwards
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
lassign [lsort $banks] west_bank east_bank
set west_bank [$block findInst $west_bank]
set east_bank [$block findInst $east_bank]
set core [$block getCoreArea]
set bank_top [expr {[$core yMax] / 1000.0}]
set bank_width [expr {[[$west_bank getMaster] getWidth] / 1000.0}]
set bank_height [expr {[[$west_bank getMaster] getHeight] / 1000.0}]

# The banks' pins are 24 nm M4 squares, 60 nm above a multiple of 48 nm from the macro's origin, so the origin
# goes down onto the 48 nm grid to put every pin on an M4 track. Flush with the core's top, the pins lay off the
# tracks and the router shorted neighbouring pins' nets.
set track_pitch 0.048
set bank_y [expr {floor(($bank_top - $bank_height) / $track_pitch + 1e-6) * $track_pitch}]
place_macro -macro_name [$west_bank getName] -orientation MY -exact \
  -location [list [expr {[$core xMin] / 1000.0}] $bank_y]
place_macro -macro_name [$east_bank getName] -orientation R0 -exact \
  -location [list [expr {[$core xMax] / 1000.0 - $bank_width}] $bank_y]
check_macros

# transmit pins south, all others north
set sides {}
foreach bterm [$block getBTerms] {
  dict lappend sides [pin_side [$bterm getName]] [$bterm getName]
}
set_io_pin_constraint -pin_names [lsort -dictionary [dict get $sides north]] -region top:* -group -order
set_io_pin_constraint -pin_names [lsort -dictionary [dict get $sides south]] -region bottom:* -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

replace_scan_flops scan_en

set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

# power grid: rails on M1 and M2, straps on M5 and M6, banks joined from M4
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
pdngen
check_supplies

write_db $build_dir/floorplan.odb
