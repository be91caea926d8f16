name,figure,value
rhc,bench_latency_cycles,19
rhc,bench_shot_interval_cycles,4
rhc,cell_area_um2,790639
rhc,core_area_um2,3.37194e+06
rhc,die_area_um2,3.52836e+06
rhc,excepted_endpoints,8736
rhc,exceptions,16
rhc,hold_slack_ns,0.038404
rhc,max_delays_ns,84
rhc,period_ns,8
rhc,power_mw,63.1596
rhc,setup_slack_ns,-0.238138
rhc,synth_cells,32415
rhc,timed_endpoints,26156
rhc,wire_length_um,2.95349e+06
