name,figure,value
tkmu,bench_event_cycles,330
tkmu,bench_latency_cycles,308
tkmu,cell_area_um2,7725.53
tkmu,core_area_um2,101850
tkmu,die_area_um2,102195
tkmu,excepted_endpoints,10287
tkmu,exceptions,4
tkmu,hold_slack_ns,0.006261
tkmu,period_ns,0.693
tkmu,power_mw,165.747
tkmu,setup_slack_ns,0.010244
tkmu,synth_cells,31503
tkmu,timed_endpoints,50332
tkmu,wire_length_um,770842
tkmu_tile,bench_event_cycles,330
tkmu_tile,bench_latency_cycles,308
tkmu_tile,cell_area_um2,2028.97
tkmu_tile,core_area_um2,2802.86
tkmu_tile,die_area_um2,2802.86
tkmu_tile,excepted_endpoints,0
tkmu_tile,exceptions,1
tkmu_tile,hold_slack_ns,0.002622
tkmu_tile,period_ns,0.693
tkmu_tile,power_mw,3.88904
tkmu_tile,setup_slack_ns,0.013691
tkmu_tile,synth_cells,12744
tkmu_tile,timed_endpoints,9239
tkmu_tile,wire_length_um,64773.3
