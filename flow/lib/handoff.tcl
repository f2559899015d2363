source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set out $::env(HANDOFF_DIR)

read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $out/$level.lef
write_verilog $out/$level.v

set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$level.spef

# A level with view constraints hands off the views that the top was built and signed off with, which the
# make rule copies. The top's own view comes from its functional mode, with ideal drive at its inputs, since
# a driving cell would be counted into every arc.
if {![file exists constraints/$level.view.sdc]} {
  set_drive 0 [all_inputs]
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/$level.$corner.lib
}
