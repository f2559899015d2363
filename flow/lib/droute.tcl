source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_db $build_dir/groute.odb
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set start [clock seconds]
detailed_route -output_drc $build_dir/route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1
utl::info FLW 62 "detailed route took [expr {[clock seconds] - $start}] s"
write_db $build_dir/routed.odb
