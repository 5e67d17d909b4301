name,figure,value
tkmu,bench_event_cycles,330
tkmu,bench_latency_cycles,308
tkmu,cell_area_um2,7486.98
tkmu,core_area_um2,102023
tkmu,die_area_um2,102195
tkmu,excepted_endpoints,10110
tkmu,exceptions,5
tkmu,hold_slack_ns,0.000658
tkmu,period_ns,0.693
tkmu,power_mw,164.849
tkmu,setup_slack_ns,0.014217
tkmu,synth_cells,31565
tkmu,timed_endpoints,39958
tkmu,wire_length_um,733290
tkmu_tile,bench_event_cycles,330
tkmu_tile,bench_latency_cycles,308
tkmu_tile,cell_area_um2,1988.64
tkmu_tile,core_area_um2,2802.86
tkmu_tile,die_area_um2,2802.86
tkmu_tile,excepted_endpoints,0
tkmu_tile,exceptions,2
tkmu_tile,hold_slack_ns,0.002979
tkmu_tile,period_ns,0.693
tkmu_tile,power_mw,3.85213
tkmu_tile,setup_slack_ns,0.013659
tkmu_tile,synth_cells,12744
tkmu_tile,timed_endpoints,7318
tkmu_tile,wire_length_um,63605.3
