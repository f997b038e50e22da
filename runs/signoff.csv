name,figure,value
cdr_lane,bench_decision_slots,10
cdr_lane,bench_lane_gbps,9.36
cdr_lane,cell_area_um2,6868.3
cdr_lane,core_area_um2,14334.5
cdr_lane,die_area_um2,14595.2
cdr_lane,excepted_endpoints,92
cdr_lane,exceptions,14
cdr_lane,hold_slack_ns,0.004927
cdr_lane,max_delays_ns,0.6
cdr_lane,period_ns,1
cdr_lane,power_mw,41.9131
cdr_lane,setup_slack_ns,0.001516
cdr_lane,synth_cells,48102
cdr_lane,timed_endpoints,21460
cdr_lane,wire_length_um,375454
cdr_top,bench_decision_slots,10
cdr_top,bench_lane_gbps,9.36
cdr_top,cell_area_um2,9505.69
cdr_top,core_area_um2,111571
cdr_top,die_area_um2,111571
cdr_top,excepted_endpoints,20
cdr_top,exceptions,10
cdr_top,hold_slack_ns,0.005728
cdr_top,lane_gbps_per_slot,0.936
cdr_top,max_delays_ns,0.6
cdr_top,period_ns,1
cdr_top,power_mw,217.667
cdr_top,setup_slack_ns,0.012534
cdr_top,synth_cells,65536
cdr_top,timed_endpoints,43742
cdr_top,wire_length_um,667735
