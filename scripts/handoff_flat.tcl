fconfigure stdout -buffering line
source scripts/flat_design.tcl
source scripts/handoff_ports.tcl

set corner $::env(CORNER)
set top_netlist [input_file TOP_NETLIST]
set partition_netlist [input_file PARTITION_NETLIST]
set top_parasitics [input_file TOP_SPEF]
set partition_parasitics [input_file PARTITION_SPEF]
if {$top_parasitics eq "none" || $partition_parasitics eq "none"} {
  error "the hand-off check needs the parasitics of both levels"
}
set copies [read_flat_design $corner $top_netlist $partition_netlist $top_parasitics $partition_parasitics]
# an unread port has no net, which the search reports once for every such port
suppress_msg 101
set unannotated [unannotated_drivers]
unsuppress_msg 101
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

port_constraints

# each copy's divided clocks, as the partition's own SDC defines them
foreach copy $copies {
  set index [string range $copy end end]
  create_generated_clock -name clk_500_port$index -source [get_ports clk_1g] -divide_by 2 \
    [get_pins $copy/u_divider.u_mux_500.u_mux/Y]
  create_generated_clock -name clk_250_port$index -source [get_ports clk_1g] -divide_by 4 \
    [get_pins $copy/u_divider.u_mux_250.u_mux/Y]
}

# derates of both levels' SDCs, which the model has taken in already
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach master $macro_masters {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}

set_propagated_clock [all_clocks]
write_port_figures $::env(FIGURES)
puts "flat port figures of $top_netlist with [join $copies {, }], corner $corner: $::env(FIGURES)"
