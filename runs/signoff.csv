name,figure,value
silistra_dll,bench_ack_cycles,21
silistra_dll,bench_cycles,13254
silistra_dll,bench_rx_credit_loop_ns,800
silistra_dll,bench_rx_rate_800ns_gbps,31
silistra_dll,bench_rx_tlp_cycles,36
silistra_dll,bench_tx64_tlp_cycles,12
silistra_dll,bench_tx_tlp_cycles,36
silistra_dll,cell_area_um2,9693.28
silistra_dll,core_area_um2,24693
silistra_dll,die_area_um2,26408.8
silistra_dll,excepted_endpoints,670
silistra_dll,exceptions,42
silistra_dll,hold_slack_ns,0.00404
silistra_dll,max_delays_ns,0.64
silistra_dll,period_ns,0.8
silistra_dll,power_mw,79.5424
silistra_dll,setup_slack_ns,0.029736
silistra_dll,synth_cells,40010
silistra_dll,timed_endpoints,68293
silistra_dll,wire_length_um,658729
silistra_dll-eco1,bench_ack_cycles,21
silistra_dll-eco1,bench_cycles,13254
silistra_dll-eco1,bench_rx_credit_loop_ns,800
silistra_dll-eco1,bench_rx_rate_800ns_gbps,31
silistra_dll-eco1,bench_rx_tlp_cycles,36
silistra_dll-eco1,bench_tx64_tlp_cycles,12
silistra_dll-eco1,bench_tx_tlp_cycles,36
silistra_dll-eco1,cell_area_um2,9786.72
silistra_dll-eco1,core_area_um2,24693
silistra_dll-eco1,die_area_um2,26408.8
silistra_dll-eco1,excepted_endpoints,686
silistra_dll-eco1,exceptions,46
silistra_dll-eco1,hold_slack_ns,0.00404
silistra_dll-eco1,max_delays_ns,0.64
silistra_dll-eco1,period_ns,0.8
silistra_dll-eco1,power_mw,79.7978
silistra_dll-eco1,setup_slack_ns,0.029736
silistra_dll-eco1,synth_cells,40753
silistra_dll-eco1,timed_endpoints,68649
silistra_dll-eco1,wire_length_um,671926
