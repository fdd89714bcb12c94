name,figure,value
zomba_fe,bench_cycles,12535
zomba_fe,bench_msps,61.44
zomba_fe,cell_area_um2,5109.75
zomba_fe,core_area_um2,150907
zomba_fe,die_area_um2,152791
zomba_fe,excepted_endpoints,1612
zomba_fe,exceptions,21
zomba_fe,hold_slack_ns,0.007029
zomba_fe,max_delays_ns,0.888
zomba_fe,own_power_mw,12.4291
zomba_fe,period_ns,0.8889
zomba_fe,power_mw,267.851
zomba_fe,setup_slack_ns,0.051652
zomba_fe,synth_cells,19398
zomba_fe,timed_endpoints,30872
zomba_fe,wire_length_um,471317
zomba_fe_rev1,bench_cycles,12535
zomba_fe_rev1,bench_msps,61.44
zomba_fe_rev1,cell_area_um2,5036.73
zomba_fe_rev1,core_area_um2,150907
zomba_fe_rev1,die_area_um2,152791
zomba_fe_rev1,excepted_endpoints,1612
zomba_fe_rev1,exceptions,21
zomba_fe_rev1,hold_slack_ns,0.010172
zomba_fe_rev1,max_delays_ns,0.888
zomba_fe_rev1,period_ns,0.8889
zomba_fe_rev1,power_mw,311.978
zomba_fe_rev1,setup_slack_ns,0.07238
zomba_fe_rev1,synth_cells,19384
zomba_fe_rev1,timed_endpoints,30734
zomba_fe_rev1,wire_length_um,481047
zomba_lane,bench_cycles,12535
zomba_lane,bench_msps,61.44
zomba_lane,cell_area_um2,4238.81
zomba_lane,core_area_um2,7017.94
zomba_lane,die_area_um2,7410.45
zomba_lane,excepted_endpoints,84
zomba_lane,exceptions,10
zomba_lane,hold_slack_ns,0.008297
zomba_lane,max_delays_ns,0.888
zomba_lane,period_ns,0.8889
zomba_lane,power_mw,12.7953
zomba_lane,setup_slack_ns,0.012168
zomba_lane,synth_cells,27497
zomba_lane,timed_endpoints,14749
zomba_lane,wire_length_um,104170
zomba_lane_rev1,bench_cycles,12535
zomba_lane_rev1,bench_msps,61.44
zomba_lane_rev1,cell_area_um2,4179.6
zomba_lane_rev1,core_area_um2,7017.94
zomba_lane_rev1,die_area_um2,7410.45
zomba_lane_rev1,excepted_endpoints,84
zomba_lane_rev1,exceptions,10
zomba_lane_rev1,hold_slack_ns,0.00598
zomba_lane_rev1,max_delays_ns,0.888
zomba_lane_rev1,period_ns,0.8889
zomba_lane_rev1,power_mw,14.0278
zomba_lane_rev1,setup_slack_ns,0.013451
zomba_lane_rev1,synth_cells,26843
zomba_lane_rev1,timed_endpoints,14663
zomba_lane_rev1,wire_length_um,106669
