name,figure,value
enc_lane,bench_cycles,8405
enc_lane,bench_lane_gsps,3.2
enc_lane,cell_area_um2,5745.6
enc_lane,core_area_um2,9304.14
enc_lane,die_area_um2,9517.82
enc_lane,excepted_endpoints,464
enc_lane,exceptions,14
enc_lane,hold_slack_ns,0.004306
enc_lane,max_delays_ns,0.9375
enc_lane,period_ns,0.9375
enc_lane,power_mw,22.0454
enc_lane,setup_slack_ns,0.005584
enc_lane,synth_cells,38043
enc_lane,timed_endpoints,14320
enc_lane,wire_length_um,186306
