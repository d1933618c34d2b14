name,figure,value
gemlik_ct,bench_park_move_drops,8
gemlik_ct,bench_throughput_mpps,297.619
gemlik_ct,cell_area_um2,7754.2
gemlik_ct,core_area_um2,39186.7
gemlik_ct,die_area_um2,40939.8
gemlik_ct,excepted_endpoints,318
gemlik_ct,exceptions,8
gemlik_ct,hold_slack_ns,0.007365
gemlik_ct,max_delays_ns,1.12
gemlik_ct,period_ns,1.12
gemlik_ct,power_mw,69.0379
gemlik_ct,setup_slack_ns,0.138313
gemlik_ct,synth_cells,39254
gemlik_ct,timed_endpoints,37415
gemlik_ct,wire_length_um,350162
