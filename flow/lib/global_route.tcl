source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_db $build_dir/placed.odb
read_constraints constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# the platform's own adjustment
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# the router writes the congestion report only when some overflow is left
file delete -force $build_dir/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose
write_db $build_dir/global_route.odb
write_guides $build_dir/route.guide

# overflow markers in all and in the band above the partitions
set block [ord::get_db_block]
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] / 1000.0)}]
  }
}
set total 0
set band 0
if {[file exists $build_dir/congestion.rpt]} {
  set file [open $build_dir/congestion.rpt]
  while {[gets $file line] >= 0} {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      incr total
      if {$y2 > $band_bottom} {
        incr band
      }
    }
  }
  close $file
}
utl::info FLW 50 "$total congested gcells, $band of them above the partitions (y > $band_bottom um)"

estimate_parasitics -global_routing
report_clock_slack $build_dir/global_route_slack.rpt
report_design_area
