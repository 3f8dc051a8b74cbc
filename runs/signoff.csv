name,figure,value
srs_tracker,bench_lanes,3
srs_tracker,bench_pass_cycles,544
srs_tracker,bench_symbol_cycles,8767
srs_tracker,bench_update_latency_max,17
srs_tracker,cell_area_um2,18098.7
srs_tracker,core_area_um2,66019.6
srs_tracker,die_area_um2,68290.8
srs_tracker,die_aspect_ratio,1.4
srs_tracker,excepted_endpoints,350
srs_tracker,exceptions,14
srs_tracker,hold_slack_ns,0.007905
srs_tracker,max_delays_ns,10.941
srs_tracker,pass_lane_cycles,1632
srs_tracker,period_ns,0.941
srs_tracker,power_mw,79.7593
srs_tracker,setup_slack_ns,0.119147
srs_tracker,synth_cells,91733
srs_tracker,timed_endpoints,102760
srs_tracker,wire_length_um,935699
srs_tracker_1200,bench_lanes,3
srs_tracker_1200,bench_pass_cycles,544
srs_tracker_1200,bench_symbol_cycles,8768
srs_tracker_1200,bench_update_latency_max,17
srs_tracker_1200,cell_area_um2,18098.7
srs_tracker_1200,core_area_um2,66019.6
srs_tracker_1200,die_area_um2,68290.8
srs_tracker_1200,die_aspect_ratio,1.4
srs_tracker_1200,excepted_endpoints,350
srs_tracker_1200,exceptions,14
srs_tracker_1200,hold_slack_ns,0.007905
srs_tracker_1200,max_delays_ns,10.833
srs_tracker_1200,pass_lane_cycles,1632
srs_tracker_1200,period_ns,0.833
srs_tracker_1200,power_mw,85.3596
srs_tracker_1200,setup_slack_ns,0.011148
srs_tracker_1200,synth_cells,91733
srs_tracker_1200,timed_endpoints,102760
srs_tracker_1200,wire_length_um,935699
srs_tracker_1v5,bench_lanes,3
srs_tracker_1v5,bench_pass_cycles,544
srs_tracker_1v5,bench_symbol_cycles,8767
srs_tracker_1v5,bench_update_latency_max,17
srs_tracker_1v5,cell_area_um2,18295.1
srs_tracker_1v5,core_area_um2,66019.6
srs_tracker_1v5,die_area_um2,68290.8
srs_tracker_1v5,die_aspect_ratio,1.4
srs_tracker_1v5,excepted_endpoints,350
srs_tracker_1v5,exceptions,14
srs_tracker_1v5,hold_slack_ns,0.006046
srs_tracker_1v5,max_delays_ns,10.941
srs_tracker_1v5,pass_lane_cycles,1632
srs_tracker_1v5,period_ns,0.941
srs_tracker_1v5,power_mw,79.363
srs_tracker_1v5,setup_slack_ns,0.124059
srs_tracker_1v5,synth_cells,91665
srs_tracker_1v5,timed_endpoints,102792
srs_tracker_1v5,wire_length_um,937094
srs_tracker_1v5_1200,bench_lanes,3
srs_tracker_1v5_1200,bench_pass_cycles,544
srs_tracker_1v5_1200,bench_symbol_cycles,8768
srs_tracker_1v5_1200,bench_update_latency_max,17
srs_tracker_1v5_1200,cell_area_um2,18295.1
srs_tracker_1v5_1200,core_area_um2,66019.6
srs_tracker_1v5_1200,die_area_um2,68290.8
srs_tracker_1v5_1200,die_aspect_ratio,1.4
srs_tracker_1v5_1200,excepted_endpoints,350
srs_tracker_1v5_1200,exceptions,14
srs_tracker_1v5_1200,hold_slack_ns,0.006046
srs_tracker_1v5_1200,max_delays_ns,10.833
srs_tracker_1v5_1200,pass_lane_cycles,1632
srs_tracker_1v5_1200,period_ns,0.833
srs_tracker_1v5_1200,power_mw,84.917
srs_tracker_1v5_1200,setup_slack_ns,0.025551
srs_tracker_1v5_1200,synth_cells,91665
srs_tracker_1v5_1200,timed_endpoints,102792
srs_tracker_1v5_1200,wire_length_um,937094
srs_tracker_1v6,bench_lanes,3
srs_tracker_1v6,bench_pass_cycles,544
srs_tracker_1v6,bench_symbol_cycles,8767
srs_tracker_1v6,bench_update_latency_max,17
srs_tracker_1v6,cell_area_um2,18295.1
srs_tracker_1v6,core_area_um2,66019.6
srs_tracker_1v6,die_area_um2,68290.8
srs_tracker_1v6,die_aspect_ratio,1.4
srs_tracker_1v6,excepted_endpoints,350
srs_tracker_1v6,exceptions,14
srs_tracker_1v6,hold_slack_ns,0.006046
srs_tracker_1v6,max_delays_ns,10.941
srs_tracker_1v6,pass_lane_cycles,1632
srs_tracker_1v6,period_ns,0.941
srs_tracker_1v6,power_mw,79.363
srs_tracker_1v6,setup_slack_ns,0.124059
srs_tracker_1v6,synth_cells,91965
srs_tracker_1v6,timed_endpoints,102792
srs_tracker_1v6,wire_length_um,937115
srs_tracker_1v6_1200,bench_lanes,3
srs_tracker_1v6_1200,bench_pass_cycles,544
srs_tracker_1v6_1200,bench_symbol_cycles,8768
srs_tracker_1v6_1200,bench_update_latency_max,17
srs_tracker_1v6_1200,cell_area_um2,18295.1
srs_tracker_1v6_1200,core_area_um2,66019.6
srs_tracker_1v6_1200,die_area_um2,68290.8
srs_tracker_1v6_1200,die_aspect_ratio,1.4
srs_tracker_1v6_1200,excepted_endpoints,350
srs_tracker_1v6_1200,exceptions,14
srs_tracker_1v6_1200,hold_slack_ns,0.006046
srs_tracker_1v6_1200,max_delays_ns,10.833
srs_tracker_1v6_1200,pass_lane_cycles,1632
srs_tracker_1v6_1200,period_ns,0.833
srs_tracker_1v6_1200,power_mw,84.917
srs_tracker_1v6_1200,setup_slack_ns,0.025551
srs_tracker_1v6_1200,synth_cells,91965
srs_tracker_1v6_1200,timed_endpoints,102792
srs_tracker_1v6_1200,wire_length_um,937115
srs_tracker_eco,bench_lanes,3
srs_tracker_eco,bench_pass_cycles,544
srs_tracker_eco,bench_symbol_cycles,8767
srs_tracker_eco,bench_update_latency_max,17
srs_tracker_eco,cell_area_um2,19379.6
srs_tracker_eco,core_area_um2,66019.6
srs_tracker_eco,die_area_um2,68290.8
srs_tracker_eco,die_aspect_ratio,1.4
srs_tracker_eco,excepted_endpoints,348
srs_tracker_eco,exceptions,14
srs_tracker_eco,hold_slack_ns,0.00863
srs_tracker_eco,max_delays_ns,10.941
srs_tracker_eco,pass_lane_cycles,1632
srs_tracker_eco,period_ns,0.941
srs_tracker_eco,power_mw,114.474
srs_tracker_eco,setup_slack_ns,0.023907
srs_tracker_eco,synth_cells,105599
srs_tracker_eco,timed_endpoints,102373
srs_tracker_eco,wire_length_um,1.00879e+06
