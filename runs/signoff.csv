name,figure,value
rhc,bench_latency_cycles,19
rhc,bench_shot_interval_cycles,4
rhc,cell_area_um2,791049
rhc,core_area_um2,3.37194e+06
rhc,die_area_um2,3.52836e+06
rhc,excepted_endpoints,8736
rhc,exceptions,16
rhc,hold_slack_ns,0.033505
rhc,max_delays_ns,86.1
rhc,period_ns,8.7
rhc,power_mw,58.692
rhc,setup_slack_ns,0.059168
rhc,synth_cells,32148
rhc,timed_endpoints,26160
rhc,wire_length_um,2.99562e+06
