name,figure,value
txbf_partition,bench_arm_cycles,40
txbf_partition,bench_fire_latency_cycles,6
txbf_partition,bench_fire_latency_spread,0
txbf_partition,bench_gap_cycles,0
txbf_partition,bench_replay_end_ns,1.26757e+06
txbf_partition,bench_replay_start_ns,1.24375e+06
txbf_partition,bench_symbol_rate,4
txbf_partition,cell_area_um2,598028
txbf_partition,core_area_um2,1.99154e+06
txbf_partition,die_area_um2,2.05728e+06
txbf_partition,excepted_endpoints,4218
txbf_partition,exceptions,8
txbf_partition,hold_slack_ns,0.076406
txbf_partition,max_delays_ns,7
txbf_partition,period_ns,7.14286
txbf_partition,power_mw,81.1056
txbf_partition,setup_slack_ns,-0.194772
txbf_partition,synth_cells,23464
txbf_partition,timed_endpoints,26019
txbf_partition,wire_length_um,2.10876e+06
txbf_top,bench_arm_cycles,40
txbf_top,bench_fire_latency_cycles,6
txbf_top,bench_fire_latency_spread,0
txbf_top,bench_gap_cycles,0
txbf_top,bench_replay_end_ns,1.26757e+06
txbf_top,bench_replay_start_ns,1.24375e+06
txbf_top,bench_symbol_rate,4
txbf_top,cell_area_um2,356521
txbf_top,core_area_um2,1.79396e+07
txbf_top,die_area_um2,1.79559e+07
txbf_top,excepted_endpoints,3962
txbf_top,exceptions,19
txbf_top,hold_slack_ns,0.027321
txbf_top,max_delays_ns,7
txbf_top,period_ns,7.14286
txbf_top,power_mw,368.203
txbf_top,setup_slack_ns,0.130431
txbf_top,synth_cells,10150
txbf_top,timed_endpoints,19861
txbf_top,wire_length_um,3.2485e+06
