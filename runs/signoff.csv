name,figure,value
asrc_lane,bench_lane_msps,26562.6
asrc_lane,cell_area_um2,6004.95
asrc_lane,core_area_um2,12579.4
asrc_lane,die_area_um2,12579.4
asrc_lane,excepted_endpoints,52
asrc_lane,exceptions,8
asrc_lane,hold_slack_ns,0.007533
asrc_lane,max_delays_ns,0.74074
asrc_lane,period_ns,0.74074
asrc_lane,power_mw,59.8825
asrc_lane,setup_slack_ns,0.012696
asrc_lane,synth_cells,34660
asrc_lane,timed_endpoints,26778
asrc_lane,wire_length_um,183636
