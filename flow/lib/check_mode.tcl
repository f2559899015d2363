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
  # The port buffers are dont_touch against later repair's buffer removal. repair_design stops on a net whose
  # only load is held (RSZ-3006 at the top's scan_in[23], whose load wire4336 the placement's repair had put at
  # the port and buffer_bare_inputs then held), so they are freed for it and held again after, as in repair.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held [$inst getName]
    }
  }
  repair_design
  foreach name $held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 157 "the shift check's repair removed the port buffer $name"
    }
    $inst setDoNotTouch 1
  }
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
