name,figure,value
txbf_partition,bench_arm_cycles,40
txbf_partition,bench_fire_latency_cycles,6
txbf_partition,bench_fire_latency_spread,0
txbf_partition,bench_gap_cycles,0
txbf_partition,bench_replay_end_ns,1.26758e+06
txbf_partition,bench_replay_start_ns,1.24376e+06
txbf_partition,bench_symbol_rate,4
txbf_partition,cell_area_um2,605732
txbf_partition,core_area_um2,1.99154e+06
txbf_partition,die_area_um2,2.05728e+06
txbf_partition,excepted_endpoints,4226
txbf_partition,exceptions,8
txbf_partition,hold_slack_ns,0.076889
txbf_partition,max_delays_ns,7
txbf_partition,period_ns,7.14286
txbf_partition,power_mw,81.6986
txbf_partition,setup_slack_ns,0.246565
txbf_partition,synth_cells,23597
txbf_partition,timed_endpoints,26043
txbf_partition,wire_length_um,2.13704e+06
txbf_top,bench_arm_cycles,40
txbf_top,bench_fire_latency_cycles,6
txbf_top,bench_fire_latency_spread,0
txbf_top,bench_gap_cycles,0
txbf_top,bench_replay_end_ns,1.26758e+06
txbf_top,bench_replay_start_ns,1.24376e+06
txbf_top,bench_symbol_rate,4
txbf_top,cell_area_um2,366340
txbf_top,core_area_um2,1.79396e+07
txbf_top,die_area_um2,1.79559e+07
txbf_top,excepted_endpoints,3850
txbf_top,exceptions,19
txbf_top,hold_slack_ns,0.036007
txbf_top,max_delays_ns,7
txbf_top,period_ns,7.14286
txbf_top,power_mw,370.205
txbf_top,setup_slack_ns,0.149297
txbf_top,synth_cells,10267
txbf_top,timed_endpoints,19879
txbf_top,wire_length_um,3.28026e+06
