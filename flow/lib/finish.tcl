source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_db $build_dir/routed.odb

# fill after routing: the fillers have no pins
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
write_verilog $build_dir/final.v

set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
report_clock_slack $build_dir/final_slack.rpt
report_design_area
