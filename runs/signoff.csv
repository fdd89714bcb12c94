name,figure,value
zomba_fe,bench_cycles,12535
zomba_fe,bench_msps,61.44
zomba_fe,cell_area_um2,5022.49
zomba_fe,core_area_um2,150907
zomba_fe,die_area_um2,152791
zomba_fe,excepted_endpoints,1622
zomba_fe,exceptions,21
zomba_fe,hold_slack_ns,0.009654
zomba_fe,max_delays_ns,0.888
zomba_fe,own_power_mw,11.8117
zomba_fe,period_ns,0.8889
zomba_fe,power_mw,267.237
zomba_fe,setup_slack_ns,0.05354
zomba_fe,synth_cells,19683
zomba_fe,timed_endpoints,30902
zomba_fe,wire_length_um,480438
zomba_fe_1200,bench_cycles,13363
zomba_fe_1200,bench_msps,61.44
zomba_fe_1200,cell_area_um2,5157.63
zomba_fe_1200,core_area_um2,150907
zomba_fe_1200,die_area_um2,152791
zomba_fe_1200,excepted_endpoints,1622
zomba_fe_1200,exceptions,21
zomba_fe_1200,hold_slack_ns,0.009069
zomba_fe_1200,max_delays_ns,0.833
zomba_fe_1200,own_power_mw,12.3864
zomba_fe_1200,period_ns,0.83333
zomba_fe_1200,power_mw,259.712
zomba_fe_1200,setup_slack_ns,0.054861
zomba_fe_1200,synth_cells,19456
zomba_fe_1200,timed_endpoints,30902
zomba_fe_1200,wire_length_um,485765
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
zomba_lane,cell_area_um2,4213.77
zomba_lane,core_area_um2,7017.94
zomba_lane,die_area_um2,7410.45
zomba_lane,excepted_endpoints,84
zomba_lane,exceptions,10
zomba_lane,hold_slack_ns,0.006033
zomba_lane,max_delays_ns,0.888
zomba_lane,period_ns,0.8889
zomba_lane,power_mw,12.7967
zomba_lane,setup_slack_ns,0.018576
zomba_lane,synth_cells,27462
zomba_lane,timed_endpoints,14749
zomba_lane,wire_length_um,103105
zomba_lane_1200,bench_cycles,13363
zomba_lane_1200,bench_msps,61.44
zomba_lane_1200,cell_area_um2,4065.22
zomba_lane_1200,core_area_um2,7017.94
zomba_lane_1200,die_area_um2,7410.45
zomba_lane_1200,excepted_endpoints,84
zomba_lane_1200,exceptions,10
zomba_lane_1200,hold_slack_ns,0.008988
zomba_lane_1200,max_delays_ns,0.833
zomba_lane_1200,period_ns,0.83333
zomba_lane_1200,power_mw,11.773
zomba_lane_1200,setup_slack_ns,0.012402
zomba_lane_1200,synth_cells,32317
zomba_lane_1200,timed_endpoints,14749
zomba_lane_1200,wire_length_um,101997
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
