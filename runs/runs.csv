run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct
lane-synth-1,zae_lane,synth,,,,,,1243.3,57.9
lane-place-1,zae_lane,place,163.9,0.0,-33.8,,,1517.6,61.7
lane-cts-1,zae_lane,cts (stopped in hold repair),,,-48.4,,,,
lane-cts-2,zae_lane,cts,114.5,0.0,14.3,,,1795.4,65.6
lane-grt-1,zae_lane,grt,144.7,0.0,8.0,0,,1744.7,64.9
