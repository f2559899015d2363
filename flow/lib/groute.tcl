source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/ports.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

global_route -congestion_iterations 100 -congestion_report_file $build_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack $build_dir/groute_unrepaired_slack.rpt

# Repair on the routes' own parasitics. A net that the router takes round a macro can be several times the
# length that placement estimated: at the top, one from the memory column to the band read 96 fF and cost
# 830 ps. Legalising then moves cells, whose nets are routed again.
set_dont_use $dont_use_cells
set held [free_held]
repair_design_unheld func -slew_margin 10 -cap_margin 10 {*}[expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
hold_again $held "the global route stage's repair"
repair_timing -setup -setup_margin 10 -repair_tns 100
global_route -start_incremental
buffer_bare_inputs BUFx4_ASAP7_75t_R
buffer_bare_outputs BUFx4_ASAP7_75t_R

# A level may let legalisation move cells further than the default. On a 110,000 um2 top, repair on the routes
# buffered 561 nets, and 31 cells found no site near the transmit pins and the memory column (DPL-0036).
if {[info exists legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
} else {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $build_dir/groute_incremental_congestion.rpt
check_placement
global_connect
write_db $build_dir/groute.odb

estimate_parasitics -global_routing
report_clock_slack $build_dir/groute_slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  > $build_dir/groute_paths.rpt
