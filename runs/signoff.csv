name,figure,value
enc_lane,bench_cycles,8405
enc_lane,bench_lane_gsps,3.2
enc_lane,cell_area_um2,5944.51
enc_lane,core_area_um2,10317
enc_lane,die_area_um2,10540.5
enc_lane,excepted_endpoints,464
enc_lane,exceptions,14
enc_lane,hold_slack_ns,-0.001006
enc_lane,max_delays_ns,0.9375
enc_lane,period_ns,0.9375
enc_lane,power_mw,22.235
enc_lane,setup_slack_ns,0.008404
enc_lane,synth_cells,39131
enc_lane,timed_endpoints,15054
enc_lane,wire_length_um,192062
enc_lane-eco,bench_cycles,8405
enc_lane-eco,bench_lane_gsps,3.2
enc_lane-eco,cell_area_um2,5853.24
enc_lane-eco,core_area_um2,10046.4
enc_lane-eco,die_area_um2,10269
enc_lane-eco,excepted_endpoints,464
enc_lane-eco,exceptions,14
enc_lane-eco,hold_slack_ns,0.001067
enc_lane-eco,max_delays_ns,0.9375
enc_lane-eco,period_ns,0.9375
enc_lane-eco,power_mw,22.779
enc_lane-eco,setup_slack_ns,0.005108
enc_lane-eco,synth_cells,39269
enc_lane-eco,timed_endpoints,15016
enc_lane-eco,wire_length_um,194864
enc_top,bench_cycles,8405
enc_top,bench_lane_gsps,3.2
enc_top,cell_area_um2,6117.49
enc_top,core_area_um2,56655.5
enc_top,die_area_um2,56655.5
enc_top,excepted_endpoints,48
enc_top,exceptions,8
enc_top,hold_slack_ns,-0.006508
enc_top,max_delays_ns,0.9375
enc_top,period_ns,0.9375
enc_top,power_mw,161.361
enc_top,setup_slack_ns,0.016457
enc_top,synth_cells,36065
enc_top,timed_endpoints,24954
enc_top,wire_length_um,264686
enc_top-eco,bench_cycles,8405
enc_top-eco,bench_lane_gsps,3.2
enc_top-eco,cell_area_um2,6238.64
enc_top-eco,core_area_um2,55282.5
enc_top-eco,die_area_um2,55282.5
enc_top-eco,excepted_endpoints,48
enc_top-eco,exceptions,8
enc_top-eco,hold_slack_ns,0.001866
enc_top-eco,max_delays_ns,0.9375
enc_top-eco,period_ns,0.9375
enc_top-eco,power_mw,167.336
enc_top-eco,setup_slack_ns,0.012172
enc_top-eco,synth_cells,38000
enc_top-eco,timed_endpoints,24916
enc_top-eco,wire_length_um,256157
