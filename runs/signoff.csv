name,figure,value
dpe,bench_bunched_descriptors_per_cycle,1
dpe,bench_cpl_to_desc_cycles,7
dpe,bench_db_to_req_cycles,8
dpe,bench_descriptors_per_cycle,1
dpe,cell_area_um2,14238.3
dpe,core_area_um2,63060.7
dpe,die_area_um2,64172.9
dpe,excepted_endpoints,4216
dpe,exceptions,20
dpe,hold_slack_ns,0.006043
dpe,max_delays_ns,11
dpe,period_ns,1
dpe,power_mw,140.907
dpe,setup_slack_ns,0.038358
dpe,synth_cells,79361
dpe,timed_endpoints,79244
dpe,wire_length_um,976295
dpe-1100,bench_bunched_descriptors_per_cycle,1
dpe-1100,bench_cpl_to_desc_cycles,7
dpe-1100,bench_db_to_req_cycles,8
dpe-1100,bench_descriptors_per_cycle,1
dpe-1100,cell_area_um2,14109.4
dpe-1100,core_area_um2,63060.7
dpe-1100,die_area_um2,64172.9
dpe-1100,excepted_endpoints,4216
dpe-1100,exceptions,20
dpe-1100,hold_slack_ns,0.007223
dpe-1100,max_delays_ns,11.909
dpe-1100,period_ns,0.909
dpe-1100,power_mw,154.637
dpe-1100,setup_slack_ns,0.027593
dpe-1100,synth_cells,79422
dpe-1100,timed_endpoints,79244
dpe-1100,wire_length_um,955263
dpe-1100-metal,bench_bunched_descriptors_per_cycle,1
dpe-1100-metal,bench_cpl_to_desc_cycles,7
dpe-1100-metal,bench_db_to_req_cycles,8
dpe-1100-metal,bench_descriptors_per_cycle,1
dpe-1100-metal,cell_area_um2,14045.5
dpe-1100-metal,core_area_um2,63060.7
dpe-1100-metal,die_area_um2,64172.9
dpe-1100-metal,excepted_endpoints,4038
dpe-1100-metal,exceptions,20
dpe-1100-metal,hold_slack_ns,0.012028
dpe-1100-metal,max_delays_ns,11.909
dpe-1100-metal,period_ns,0.909
dpe-1100-metal,power_mw,154.55
dpe-1100-metal,setup_slack_ns,0.016997
dpe-1100-metal,synth_cells,101112
dpe-1100-metal,timed_endpoints,78486
dpe-1100-metal,wire_length_um,943324
dpe-1100-spare,bench_bunched_descriptors_per_cycle,1
dpe-1100-spare,bench_cpl_to_desc_cycles,7
dpe-1100-spare,bench_db_to_req_cycles,8
dpe-1100-spare,bench_descriptors_per_cycle,1
dpe-1100-spare,cell_area_um2,14699.7
dpe-1100-spare,core_area_um2,63060.7
dpe-1100-spare,die_area_um2,64172.9
dpe-1100-spare,excepted_endpoints,4216
dpe-1100-spare,exceptions,20
dpe-1100-spare,hold_slack_ns,0.012311
dpe-1100-spare,max_delays_ns,11.909
dpe-1100-spare,period_ns,0.909
dpe-1100-spare,power_mw,154.633
dpe-1100-spare,setup_slack_ns,0.033419
dpe-1100-spare,synth_cells,79422
dpe-1100-spare,timed_endpoints,79244
dpe-1100-spare,wire_length_um,971880
dpe-eco,bench_bunched_descriptors_per_cycle,1
dpe-eco,bench_cpl_to_desc_cycles,7
dpe-eco,bench_db_to_req_cycles,8
dpe-eco,bench_descriptors_per_cycle,1
dpe-eco,cell_area_um2,14238.3
dpe-eco,core_area_um2,63060.7
dpe-eco,die_area_um2,64172.9
dpe-eco,excepted_endpoints,4216
dpe-eco,exceptions,20
dpe-eco,hold_slack_ns,0.006043
dpe-eco,max_delays_ns,11
dpe-eco,period_ns,1
dpe-eco,power_mw,140.911
dpe-eco,setup_slack_ns,0.025827
dpe-eco,synth_cells,79361
dpe-eco,timed_endpoints,79244
dpe-eco,wire_length_um,978563
dpe-eco-fix,bench_bunched_descriptors_per_cycle,1
dpe-eco-fix,bench_cpl_to_desc_cycles,7
dpe-eco-fix,bench_db_to_req_cycles,8
dpe-eco-fix,bench_descriptors_per_cycle,1
dpe-eco-fix,cell_area_um2,13619.5
dpe-eco-fix,core_area_um2,63060.7
dpe-eco-fix,die_area_um2,64172.9
dpe-eco-fix,excepted_endpoints,4044
dpe-eco-fix,exceptions,20
dpe-eco-fix,hold_slack_ns,0.006281
dpe-eco-fix,max_delays_ns,11
dpe-eco-fix,period_ns,1
dpe-eco-fix,power_mw,140.985
dpe-eco-fix,setup_slack_ns,0.041451
dpe-eco-fix,synth_cells,74360
dpe-eco-fix,timed_endpoints,78457
dpe-eco-fix,wire_length_um,928535
dpe-fix,bench_bunched_descriptors_per_cycle,1
dpe-fix,bench_cpl_to_desc_cycles,7
dpe-fix,bench_db_to_req_cycles,8
dpe-fix,bench_descriptors_per_cycle,1
dpe-fix,cell_area_um2,13619.5
dpe-fix,core_area_um2,63060.7
dpe-fix,die_area_um2,64172.9
dpe-fix,excepted_endpoints,4044
dpe-fix,exceptions,20
dpe-fix,hold_slack_ns,0.006281
dpe-fix,max_delays_ns,11
dpe-fix,period_ns,1
dpe-fix,power_mw,140.979
dpe-fix,setup_slack_ns,0.049906
dpe-fix,synth_cells,74360
dpe-fix,timed_endpoints,78457
dpe-fix,wire_length_um,926000
