name,figure,value
egress_port,bench_block_gbps,12.8
egress_port,bench_power_window_end_ns,15246
egress_port,bench_power_window_start_ns,8182
egress_port,bench_stamp_cycles,16
egress_port,cell_area_um2,11125
egress_port,core_area_um2,20477.3
egress_port,die_area_um2,21140.8
egress_port,excepted_endpoints,8
egress_port,exceptions,7
egress_port,hold_slack_ns,0.004826
egress_port,max_delays_ns,11
egress_port,period_ns,1
egress_port,setup_slack_ns,0.010044
egress_port,synth_cells,74508
egress_port,timed_endpoints,58215
egress_port,wire_length_um,438744
