name,figure,value
tcu_tile,bench_beats_per_kcycle,1000
tcu_tile,bench_latency_cycles,40
tcu_tile,bench_pair_quads_per_8kcycles,4000
tcu_tile,cell_area_um2,4883.61
tcu_tile,core_area_um2,7846.43
tcu_tile,die_area_um2,8235.08
tcu_tile,excepted_endpoints,0
tcu_tile,exceptions,2
tcu_tile,hold_slack_ns,0.005744
tcu_tile,period_ns,0.943
tcu_tile,power_mw,12.3017
tcu_tile,setup_slack_ns,0.027991
tcu_tile,synth_cells,32622
tcu_tile,timed_endpoints,17008
tcu_tile,wire_length_um,143506
tcu_top,bench_beats_per_kcycle,1000
tcu_top,bench_latency_cycles,40
tcu_top,bench_pair_quads_per_8kcycles,4000
tcu_top,cell_area_um2,7312.77
tcu_top,core_area_um2,205213
tcu_top,die_area_um2,206193
tcu_top,excepted_endpoints,2064
tcu_top,exceptions,22
tcu_top,hold_slack_ns,0.009715
tcu_top,latency_spread_cycles,0
tcu_top,max_delays_ns,0.943
tcu_top,period_ns,0.943
tcu_top,power_mw,240.604
tcu_top,setup_slack_ns,0.005157
tcu_top,synth_cells,31942
tcu_top,timed_endpoints,36184
tcu_top,wire_length_um,1.35056e+06
