source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_db $build_dir/placed.odb
read_constraints constraints/$level.func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
write_timing_model $build_dir/$level.lib
