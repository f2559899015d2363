source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set mode $::env(MODE)

read_db $build_dir/placed.odb
read_constraints constraints/$level.$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The functional mode holds scan_en at 0, so only this mode gets its fanout tree built.
if {$mode eq "shift"} {
  repair_design
  detailed_placement
  check_placement
  global_connect
  check_supplies
  estimate_parasitics -placement
  write_db $build_dir/placed.odb
  write_verilog $build_dir/placed.v
}

check_constraints $build_dir/check_setup.$mode.rpt
report_clock_slack $build_dir/place_slack.$mode.rpt
