name,figure,value
enc_lane,bench_cycles,8405
enc_lane,bench_lane_gsps,3.2
enc_lane,cell_area_um2,5747.6
enc_lane,core_area_um2,10046.4
enc_lane,die_area_um2,10269
enc_lane,excepted_endpoints,464
enc_lane,exceptions,14
enc_lane,hold_slack_ns,0.000127
enc_lane,max_delays_ns,0.9375
enc_lane,period_ns,0.9375
enc_lane,power_mw,22.0789
enc_lane,setup_slack_ns,0.005238
enc_lane,synth_cells,38043
enc_lane,timed_endpoints,14320
enc_lane,wire_length_um,186532
enc_top,bench_cycles,8405
enc_top,bench_lane_gsps,3.2
enc_top,cell_area_um2,6238.64
enc_top,core_area_um2,55282.5
enc_top,die_area_um2,55282.5
enc_top,excepted_endpoints,48
enc_top,exceptions,8
enc_top,hold_slack_ns,0.001866
enc_top,max_delays_ns,0.9375
enc_top,period_ns,0.9375
enc_top,power_mw,164.535
enc_top,setup_slack_ns,0.013255
enc_top,synth_cells,38000
enc_top,timed_endpoints,24916
enc_top,wire_length_um,256157
