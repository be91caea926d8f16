name,figure,value
rhc,bench_latency_cycles,19
rhc,bench_shot_interval_cycles,4
rhc,cell_area_um2,970107
rhc,core_area_um2,3.58581e+06
rhc,die_area_um2,3.74544e+06
rhc,excepted_endpoints,8732
rhc,exceptions,16
rhc,hold_slack_ns,0.032253
rhc,max_delays_ns,86.1
rhc,period_ns,8.7
rhc,power_mw,69.1415
rhc,setup_slack_ns,0.046963
rhc,synth_cells,89414
rhc,timed_endpoints,26910
rhc,wire_length_um,3.27157e+06
