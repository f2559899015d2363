source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_db $build_dir/groute.odb
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# The partition came down to about 40 violations by the seventh iteration; the next 57 left the shorts at the
# banks' pin edges in place and took over two hours, so the router stops after ten.
set start [clock seconds]
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 10 -drc_report_iter_step 5 -verbose 1
utl::info FLW 62 "detailed route took [expr {[clock seconds] - $start}] s"
write_db $build_dir/routed.odb
