name,figure,value
gldpc_dec,bench_chain_latency_cycles,3
gldpc_dec,bench_iteration_cycles,2112
gldpc_dec,bench_turnaround_cycles,29
gldpc_dec,cell_area_um2,12401.5
gldpc_dec,core_area_um2,41918.1
gldpc_dec,die_area_um2,42552.1
gldpc_dec,excepted_endpoints,1478
gldpc_dec,exceptions,5
gldpc_dec,hold_slack_ns,0.004507
gldpc_dec,max_delays_ns,12.8299
gldpc_dec,period_ns,0.9433
gldpc_dec,power_mw,84.6363
gldpc_dec,setup_slack_ns,0.009757
gldpc_dec,synth_cells,67482
gldpc_dec,timed_endpoints,80781
gldpc_dec,wire_length_um,587737
gldpc_pair,cell_area_um2,78.2654
gldpc_pair,core_area_um2,95397.5
gldpc_pair,die_area_um2,96749.6
gldpc_pair,excepted_endpoints,16
gldpc_pair,exceptions,7
gldpc_pair,hold_slack_ns,-0.292262
gldpc_pair,max_delays_ns,12.8299
gldpc_pair,period_ns,0.9433
gldpc_pair,power_mw,169.634
gldpc_pair,setup_slack_ns,-0.236848
gldpc_pair,synth_cells,0
gldpc_pair,timed_endpoints,1638
gldpc_pair,wire_length_um,15136
