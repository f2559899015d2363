name,figure,value
banteng,bench_block_gbps,12.8
banteng,bench_power_window_end_ns,15246
banteng,bench_power_window_start_ns,8182
banteng,bench_stamp_cycles,16
banteng,cell_area_um2,3439.74
banteng,core_area_um2,116190
banteng,die_area_um2,117756
banteng,excepted_endpoints,826
banteng,exceptions,18
banteng,hold_slack_ns,0.004896
banteng,max_delays_ns,11
banteng,multicycles,7
banteng,period_ns,1
banteng,power_mw,122.945
banteng,setup_slack_ns,0.009309
banteng,stamp_cycles_spread,0
banteng,synth_cells,15734
banteng,timed_endpoints,24223
banteng,wire_length_um,393420
egress_port,bench_block_gbps,12.8
egress_port,bench_power_window_end_ns,15246
egress_port,bench_power_window_start_ns,8182
egress_port,bench_stamp_cycles,16
egress_port,cell_area_um2,11030.9
egress_port,core_area_um2,20477.3
egress_port,die_area_um2,21140.8
egress_port,excepted_endpoints,8
egress_port,exceptions,7
egress_port,hold_slack_ns,0.005117
egress_port,max_delays_ns,11
egress_port,period_ns,1
egress_port,power_mw,25.1746
egress_port,setup_slack_ns,0.00261
egress_port,synth_cells,74508
egress_port,timed_endpoints,58215
egress_port,wire_length_um,443157
