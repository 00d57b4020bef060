name,figure,value
asrc,bench_lane_msps,26562.6
asrc,cell_area_um2,6683.56
asrc,core_area_um2,142753
asrc,die_area_um2,142753
asrc,excepted_endpoints,216
asrc,exceptions,8
asrc,hold_slack_ns,0.023035
asrc,max_delays_ns,0.74074
asrc,period_ns,0.74074
asrc,power_mw,520.656
asrc,setup_slack_ns,0.060536
asrc,synth_cells,15312
asrc,timed_endpoints,31280
asrc,wire_length_um,615932
asrc_b,bench_lane_msps,26562.6
asrc_b,cell_area_um2,6720.58
asrc_b,core_area_um2,134148
asrc_b,die_area_um2,134148
asrc_b,excepted_endpoints,216
asrc_b,exceptions,8
asrc_b,hold_slack_ns,0.014815
asrc_b,max_delays_ns,0.74074
asrc_b,period_ns,0.74074
asrc_b,power_mw,520.153
asrc_b,setup_slack_ns,0.062486
asrc_b,synth_cells,15375
asrc_b,timed_endpoints,31312
asrc_b,wire_length_um,605943
asrc_b_eco,bench_lane_msps,26562.6
asrc_b_eco,cell_area_um2,6812.29
asrc_b_eco,core_area_um2,134148
asrc_b_eco,die_area_um2,134148
asrc_b_eco,excepted_endpoints,216
asrc_b_eco,exceptions,8
asrc_b_eco,hold_slack_ns,0.024194
asrc_b_eco,max_delays_ns,0.74074
asrc_b_eco,period_ns,0.74074
asrc_b_eco,power_mw,520.366
asrc_b_eco,setup_slack_ns,0.018487
asrc_b_eco,synth_cells,15375
asrc_b_eco,timed_endpoints,31296
asrc_b_eco,wire_length_um,619327
asrc_eco,bench_lane_msps,26562.6
asrc_eco,cell_area_um2,6683.56
asrc_eco,core_area_um2,142753
asrc_eco,die_area_um2,142753
asrc_eco,excepted_endpoints,216
asrc_eco,exceptions,8
asrc_eco,hold_slack_ns,0.023034
asrc_eco,max_delays_ns,0.74074
asrc_eco,period_ns,0.74074
asrc_eco,power_mw,520.686
asrc_eco,setup_slack_ns,0.043426
asrc_eco,synth_cells,15375
asrc_eco,timed_endpoints,31296
asrc_eco,wire_length_um,622383
asrc_lane,bench_lane_msps,26562.6
asrc_lane,cell_area_um2,6149.54
asrc_lane,core_area_um2,12579.4
asrc_lane,die_area_um2,12579.4
asrc_lane,excepted_endpoints,52
asrc_lane,exceptions,8
asrc_lane,hold_slack_ns,0.008433
asrc_lane,max_delays_ns,0.74074
asrc_lane,period_ns,0.74074
asrc_lane,power_mw,61.7501
asrc_lane,setup_slack_ns,0.005958
asrc_lane,synth_cells,34660
asrc_lane,timed_endpoints,26778
asrc_lane,wire_length_um,187356
