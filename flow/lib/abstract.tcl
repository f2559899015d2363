source $::env(FLOW_DIR)/lib/open.tcl

read_db $::env(SOURCE_DB)
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
