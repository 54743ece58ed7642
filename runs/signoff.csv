name,figure,value
silistra_dll,bench_ack_cycles,21
silistra_dll,bench_cycles,13254
silistra_dll,bench_rx_credit_loop_ns,800
silistra_dll,bench_rx_rate_800ns_gbps,31
silistra_dll,bench_rx_tlp_cycles,36
silistra_dll,bench_rx_tlp_mean_cycles,36.57
silistra_dll,bench_tx64_tlp_cycles,12
silistra_dll,bench_tx_tlp_800ns_cycles,36
silistra_dll,bench_tx_tlp_cycles,36
silistra_dll,bench_tx_tlp_mean_800ns_cycles,36.07
silistra_dll,bench_tx_tlp_mean_cycles,36.75
silistra_dll,cell_area_um2,9634.11
silistra_dll,core_area_um2,24693
silistra_dll,die_area_um2,26408.8
silistra_dll,excepted_endpoints,686
silistra_dll,exceptions,46
silistra_dll,hold_slack_ns,0.00568
silistra_dll,max_delays_ns,0.64
silistra_dll,period_ns,0.8
silistra_dll,power_mw,75.1757
silistra_dll,setup_slack_ns,0.115054
silistra_dll,synth_cells,37357
silistra_dll,timed_endpoints,68679
silistra_dll,wire_length_um,382739
silistra_dll_deep,bench_ack_cycles,21
silistra_dll_deep,bench_cycles,13254
silistra_dll_deep,bench_rx_credit_loop_ns,800
silistra_dll_deep,bench_rx_rate_1600ns_gbps,30.72
silistra_dll_deep,bench_rx_rate_800ns_gbps,61
silistra_dll_deep,bench_rx_tlp_cycles,36
silistra_dll_deep,bench_rx_tlp_mean_cycles,36.57
silistra_dll_deep,bench_tx64_tlp_cycles,12
silistra_dll_deep,bench_tx64_tlp_mean_1600ns_cycles,11.53
silistra_dll_deep,bench_tx_tlp_1600ns_cycles,36
silistra_dll_deep,bench_tx_tlp_800ns_cycles,36
silistra_dll_deep,bench_tx_tlp_cycles,36
silistra_dll_deep,bench_tx_tlp_mean_1600ns_cycles,36.07
silistra_dll_deep,bench_tx_tlp_mean_800ns_cycles,36.07
silistra_dll_deep,bench_tx_tlp_mean_cycles,36.75
silistra_dll_deep,cell_area_um2,11394.4
silistra_dll_deep,core_area_um2,35313.9
silistra_dll_deep,die_area_um2,37362.1
silistra_dll_deep,excepted_endpoints,686
silistra_dll_deep,exceptions,46
silistra_dll_deep,hold_slack_ns,0.00552
silistra_dll_deep,max_delays_ns,0.64
silistra_dll_deep,period_ns,0.8
silistra_dll_deep,power_mw,130.549
silistra_dll_deep,setup_slack_ns,0.056591
silistra_dll_deep,synth_cells,42730
silistra_dll_deep,timed_endpoints,82467
silistra_dll_deep,wire_length_um,515341
silistra_dll_eco3,bench_ack_cycles,21
silistra_dll_eco3,bench_cycles,13254
silistra_dll_eco3,bench_rx_credit_loop_ns,800
silistra_dll_eco3,bench_rx_rate_800ns_gbps,31
silistra_dll_eco3,bench_rx_tlp_cycles,36
silistra_dll_eco3,bench_rx_tlp_mean_cycles,36.57
silistra_dll_eco3,bench_tx64_tlp_cycles,12
silistra_dll_eco3,bench_tx_tlp_800ns_cycles,36
silistra_dll_eco3,bench_tx_tlp_cycles,36
silistra_dll_eco3,bench_tx_tlp_mean_800ns_cycles,36.07
silistra_dll_eco3,bench_tx_tlp_mean_cycles,36.75
silistra_dll_eco3,cell_area_um2,9651.25
silistra_dll_eco3,core_area_um2,24693
silistra_dll_eco3,die_area_um2,26408.8
silistra_dll_eco3,excepted_endpoints,686
silistra_dll_eco3,exceptions,46
silistra_dll_eco3,hold_slack_ns,0.005607
silistra_dll_eco3,max_delays_ns,0.64
silistra_dll_eco3,period_ns,0.8
silistra_dll_eco3,power_mw,75.5738
silistra_dll_eco3,setup_slack_ns,0.101024
silistra_dll_eco3,synth_cells,37546
silistra_dll_eco3,timed_endpoints,68683
silistra_dll_eco3,wire_length_um,384131
silistra_dll_eco3_fast,bench_ack_cycles,21
silistra_dll_eco3_fast,bench_cycles,13396
silistra_dll_eco3_fast,bench_rx_credit_loop_ns,800
silistra_dll_eco3_fast,bench_rx_rate_800ns_gbps,30
silistra_dll_eco3_fast,bench_rx_tlp_cycles,36
silistra_dll_eco3_fast,bench_rx_tlp_mean_cycles,36.57
silistra_dll_eco3_fast,bench_tx64_tlp_cycles,12
silistra_dll_eco3_fast,bench_tx_tlp_800ns_cycles,36
silistra_dll_eco3_fast,bench_tx_tlp_cycles,36
silistra_dll_eco3_fast,bench_tx_tlp_mean_800ns_cycles,37.32
silistra_dll_eco3_fast,bench_tx_tlp_mean_cycles,36.74
silistra_dll_eco3_fast,cell_area_um2,9651.25
silistra_dll_eco3_fast,core_area_um2,24693
silistra_dll_eco3_fast,die_area_um2,26408.8
silistra_dll_eco3_fast,excepted_endpoints,686
silistra_dll_eco3_fast,exceptions,46
silistra_dll_eco3_fast,hold_slack_ns,0.005607
silistra_dll_eco3_fast,max_delays_ns,0.64
silistra_dll_eco3_fast,period_ns,0.72727
silistra_dll_eco3_fast,power_mw,79.9028
silistra_dll_eco3_fast,setup_slack_ns,0.028294
silistra_dll_eco3_fast,synth_cells,37546
silistra_dll_eco3_fast,timed_endpoints,68683
silistra_dll_eco3_fast,wire_length_um,384131
silistra_dll_fast,bench_ack_cycles,21
silistra_dll_fast,bench_cycles,13396
silistra_dll_fast,bench_rx_credit_loop_ns,800
silistra_dll_fast,bench_rx_rate_800ns_gbps,30
silistra_dll_fast,bench_rx_tlp_cycles,36
silistra_dll_fast,bench_rx_tlp_mean_cycles,36.57
silistra_dll_fast,bench_tx64_tlp_cycles,12
silistra_dll_fast,bench_tx_tlp_800ns_cycles,36
silistra_dll_fast,bench_tx_tlp_cycles,36
silistra_dll_fast,bench_tx_tlp_mean_800ns_cycles,37.32
silistra_dll_fast,bench_tx_tlp_mean_cycles,36.74
silistra_dll_fast,cell_area_um2,9634.11
silistra_dll_fast,core_area_um2,24693
silistra_dll_fast,die_area_um2,26408.8
silistra_dll_fast,excepted_endpoints,686
silistra_dll_fast,exceptions,46
silistra_dll_fast,hold_slack_ns,0.00568
silistra_dll_fast,max_delays_ns,0.64
silistra_dll_fast,period_ns,0.72727
silistra_dll_fast,power_mw,79.4644
silistra_dll_fast,setup_slack_ns,0.042324
silistra_dll_fast,synth_cells,37357
silistra_dll_fast,timed_endpoints,68679
silistra_dll_fast,wire_length_um,382739
