name,figure,value
gemlik_ct,bench_held_move_cycles,23840
gemlik_ct,bench_held_move_drops,2667
gemlik_ct,bench_throughput_mpps,297.619
gemlik_ct,cell_area_um2,7756.22
gemlik_ct,core_area_um2,39186.7
gemlik_ct,die_area_um2,40939.8
gemlik_ct,excepted_endpoints,318
gemlik_ct,exceptions,8
gemlik_ct,hold_slack_ns,0.00643
gemlik_ct,max_delays_ns,1.12
gemlik_ct,period_ns,1.12
gemlik_ct,power_mw,68.9723
gemlik_ct,setup_slack_ns,0.143031
gemlik_ct,synth_cells,39184
gemlik_ct,timed_endpoints,37403
gemlik_ct,wire_length_um,344884
