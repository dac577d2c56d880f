name,figure,value
brunig_lsu,bench_bist_cycles,659
brunig_lsu,bench_chain_accesses_per_cycle,1
brunig_lsu,bench_element_accesses_per_cycle,1
brunig_lsu,bench_forward_latency_cycles,6
brunig_lsu,bench_indirect_iterations_per_cycle,0.35
brunig_lsu,bench_one_bank_accesses_per_cycle,0.333
brunig_lsu,bench_requests_per_cycle,4
brunig_lsu,bench_return_latency_cycles,8
brunig_lsu,bench_returns_per_cycle,4
brunig_lsu,bench_store_accesses_per_cycle,1
brunig_lsu,bench_window_end_ns,1553
brunig_lsu,bench_window_start_ns,553
brunig_lsu,cell_area_um2,1676.42
brunig_lsu,core_area_um2,63363
brunig_lsu,die_area_um2,63993.4
brunig_lsu,excepted_endpoints,0
brunig_lsu,exceptions,2
brunig_lsu,hold_slack_ns,0.00896
brunig_lsu,period_ns,1
brunig_lsu,power_mw,207.874
brunig_lsu,setup_slack_ns,0.013647
brunig_lsu,synth_cells,9948
brunig_lsu,timed_endpoints,19272
brunig_lsu,wire_length_um,207473
lsu_port,bench_bist_cycles,659
lsu_port,bench_chain_accesses_per_cycle,1
lsu_port,bench_element_accesses_per_cycle,1
lsu_port,bench_forward_latency_cycles,6
lsu_port,bench_indirect_iterations_per_cycle,0.35
lsu_port,bench_one_bank_accesses_per_cycle,0.333
lsu_port,bench_requests_per_cycle,4
lsu_port,bench_return_latency_cycles,8
lsu_port,bench_returns_per_cycle,4
lsu_port,bench_store_accesses_per_cycle,1
lsu_port,bench_window_end_ns,1553
lsu_port,bench_window_start_ns,553
lsu_port,cell_area_um2,3211.35
lsu_port,core_area_um2,7369.32
lsu_port,die_area_um2,7842.87
lsu_port,excepted_endpoints,0
lsu_port,exceptions,2
lsu_port,hold_slack_ns,0.00805
lsu_port,period_ns,1
lsu_port,power_mw,61.7049
lsu_port,setup_slack_ns,0.007356
lsu_port,synth_cells,18478
lsu_port,timed_endpoints,26382
lsu_port,wire_length_um,244559
lsu_quad,bench_bist_cycles,659
lsu_quad,bench_chain_accesses_per_cycle,1
lsu_quad,bench_element_accesses_per_cycle,1
lsu_quad,bench_forward_latency_cycles,6
lsu_quad,bench_indirect_iterations_per_cycle,0.35
lsu_quad,bench_one_bank_accesses_per_cycle,0.333
lsu_quad,bench_requests_per_cycle,4
lsu_quad,bench_return_latency_cycles,8
lsu_quad,bench_returns_per_cycle,4
lsu_quad,bench_store_accesses_per_cycle,1
lsu_quad,bench_window_end_ns,1553
lsu_quad,bench_window_start_ns,553
lsu_quad,cell_area_um2,3519.82
lsu_quad,core_area_um2,8223.12
lsu_quad,die_area_um2,8622.03
lsu_quad,excepted_endpoints,0
lsu_quad,exceptions,2
lsu_quad,hold_slack_ns,0.008024
lsu_quad,period_ns,1
lsu_quad,power_mw,35.7518
lsu_quad,setup_slack_ns,0.009684
lsu_quad,synth_cells,25226
lsu_quad,timed_endpoints,21728
lsu_quad,wire_length_um,201765
