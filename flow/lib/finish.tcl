source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_db $build_dir/eco.odb

# A port's net carries the port's name. Where the clock tree stage put a buffer ahead of a port, the net that
# the port left keeps the port's name, and the netlist would then give the port two drivers and a loop.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net ne "NULL" && [$net getName] ne $name} {
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      $other rename ${name}_internal
      utl::info FLW 66 "net $name, which the port $name does not use, is now ${name}_internal"
    }
    $net rename $name
  }
}

# A register named after the output bit that it drives shares its name with the port's net, and the parasitics'
# nodes of that net (cfg_rdata[7]:12) then read as the register's pins.
foreach bterm [$block getBTerms] {
  set name [string map {[ \\[ ] \\]} [$bterm getName]]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst rename ${name}_q
    utl::info FLW 67 "register [$bterm getName] is now ${name}_q"
  }
}

# fill after routing: the fillers have no pins, and each threshold's rows need their own
set fillers {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
check_supplies

write_db $build_dir/final.odb
write_def $build_dir/final.def

# the netlist leaves out the cells that have no logic
set physical {}
foreach master $fillers {
  lappend physical $master
}
foreach vt {R L SL} {
  lappend physical TAPCELL_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical $build_dir/final.v

set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# the timer takes the extracted parasitics only through a SPEF
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_clock_slack $build_dir/final_slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
report_design_area
