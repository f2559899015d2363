source $::env(FLOW_DIR)/lib/open.tcl

read_db $build_dir/placed.odb
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
