source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set mode $::env(MODE)

read_db $build_dir/placed.odb
read_constraints constraints/$level.$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The functional mode holds scan_en at 0, so only this mode gets its fanout tree built, ahead of the repair of
# the rest.
if {$mode eq "shift"} {
  source $::env(FLOW_DIR)/lib/fanout_tree.tcl
  set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set loads [$enable_net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]} {
    set enable_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  utl::info FLW 151 "scan_en: [fanout_flatten $enable_net] placement buffers removed"
  build_fanout_tree $enable_net 24 BUFx12f_ASAP7_75t_R scan_en_tree
  estimate_parasitics -placement
  # held port buffers are freed for repair_design (free_held in checks.tcl)
  set held [free_held]
  repair_design
  hold_again $held "the shift check's repair"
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
