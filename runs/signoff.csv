name,figure,value
cdr_lane,bench_decision_slots,10
cdr_lane,bench_lane_gbps,9.3601
cdr_lane,cell_area_um2,6837.13
cdr_lane,core_area_um2,14334.5
cdr_lane,die_area_um2,14595.2
cdr_lane,excepted_endpoints,92
cdr_lane,exceptions,14
cdr_lane,hold_slack_ns,0.00568
cdr_lane,max_delays_ns,0.6
cdr_lane,period_ns,1
cdr_lane,power_mw,41.705
cdr_lane,setup_slack_ns,0.004567
cdr_lane,synth_cells,48157
cdr_lane,timed_endpoints,21432
cdr_lane,wire_length_um,366042
