name,figure,value
silistra_dll,bench_ack_cycles,21
silistra_dll,bench_cycles,13254
silistra_dll,bench_rx_credit_loop_ns,800
silistra_dll,bench_rx_rate_800ns_gbps,31
silistra_dll,bench_rx_tlp_cycles,36
silistra_dll,bench_tx64_tlp_cycles,12
silistra_dll,bench_tx_tlp_cycles,36
silistra_dll,cell_area_um2,9580.28
silistra_dll,core_area_um2,24693
silistra_dll,die_area_um2,26408.8
silistra_dll,excepted_endpoints,686
silistra_dll,exceptions,46
silistra_dll,hold_slack_ns,0.005809
silistra_dll,max_delays_ns,0.64
silistra_dll,period_ns,0.8
silistra_dll,power_mw,75.0097
silistra_dll,setup_slack_ns,0.054125
silistra_dll,synth_cells,37304
silistra_dll,timed_endpoints,68683
silistra_dll,wire_length_um,377388
