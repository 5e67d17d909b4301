run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,note
tkmu_tile-place-1,5dc4b4f,tkmu_tile,place,-22.5,-174.8,-6.4,,,23819,3306.8,67.7,RTL 2523577; RVT and LVT only; die 50.760 x 97.200 um; ideal clock; hold not repaired
