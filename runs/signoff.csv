name,figure,value
dpe,bench_bunched_descriptors_per_cycle,1
dpe,bench_cpl_to_desc_cycles,7
dpe,bench_db_to_req_cycles,8
dpe,bench_descriptors_per_cycle,1
dpe,cell_area_um2,13641.4
dpe,core_area_um2,63060.7
dpe,die_area_um2,64172.9
dpe,excepted_endpoints,4014
dpe,exceptions,20
dpe,hold_slack_ns,0.000701
dpe,max_delays_ns,11
dpe,period_ns,1
dpe,power_mw,140.557
dpe,setup_slack_ns,0.027563
dpe,synth_cells,74809
dpe,timed_endpoints,78454
dpe,wire_length_um,904211
