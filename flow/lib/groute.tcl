source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

global_route -congestion_iterations 100 -congestion_report_file $build_dir/groute_congestion.rpt -verbose
write_db $build_dir/groute.odb

estimate_parasitics -global_routing
report_clock_slack $build_dir/groute_slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  > $build_dir/groute_paths.rpt
