name,figure,value
pcs_rx,bench_latency_cycles,35
pcs_rx,bench_throughput_gbps,206.25
pcs_rx,bench_window_end_ns,172033
pcs_rx,bench_window_start_ns,88064.7
pcs_rx,cell_area_um2,15412.5
pcs_rx,core_area_um2,37035.5
pcs_rx,die_area_um2,37035.5
pcs_rx,excepted_endpoints,2070
pcs_rx,exceptions,14
pcs_rx,hold_slack_ns,-0.007607
pcs_rx,max_delays_ns,5
pcs_rx,period_ns,1
pcs_rx,power_mw,65.2605
pcs_rx,setup_slack_ns,0.104424
pcs_rx,synth_cells,89590
pcs_rx,timed_endpoints,71861
pcs_rx,wire_length_um,1.29351e+06
