source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_db $build_dir/placed.odb
read_constraints constraints/$level.view.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/$level.$corner.lib
