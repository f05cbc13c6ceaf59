run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct
lane-synth-1,zae_lane,synth,,,,,,1243.3,57.9
lane-place-1,zae_lane,place,163.9,0.0,-33.8,,,1517.6,61.7
lane-cts-1,zae_lane,cts (stopped in hold repair),,,-48.4,,,,
lane-cts-2,zae_lane,cts,114.5,0.0,14.3,,,1795.4,65.6
lane-grt-1,zae_lane,grt,144.7,0.0,8.0,0,,1744.7,64.9
lane-route-1,zae_lane,finish,161.2,0.0,2.3,0,0,1744.7,64.9
top-synth-1,zae_top,synth,,,,,,10587.9,
top-floorplan-1,zae_top,floorplan,,,,,,10587.9,26.0
top-place-1,zae_top,place,-436.2,-2861.4,-17.7,,,13228.8,27.2
top-place-2,zae_top,place,-51.6,-185.8,-17.8,,,10793.1,26.3
top-place-3,zae_top,place,-15.1,-133.6,-17.5,,,10861.2,26.3
lane-route-2,zae_lane,finish,114.8,0.0,7.3,0,0,1746.9,64.9
lane-route-3,zae_lane,finish,71.6,0.0,2.7,0,0,1734.2,64.7
top-place-4,zae_top,place,-7.9,-15.5,-18.5,,,10919.3,26.4
top-cts-1,zae_top,cts (trial; stopped in hold repair),,,-1554.0,,,,
top-cts-2,zae_top,cts (trial; stopped before repair),,,,,,,
lane-route-4,zae_lane,finish,65.2,0.0,3.2,0,0,1735.6,64.8
top-cts-3,zae_top,cts (trial; stopped in setup repair),-203.1,-30686.3,,,,,
top-cts-4,zae_top,cts (trial; no repair),-273.9,-19470.0,,,,,
top-cts-5,zae_top,cts (grt stopped with overflow),-87.7,-208.9,14.8,35468,,,
signoff-lane-2,zae_lane,sign-off (27 pass; mutants 24/30),165.7,0.0,2.9,,0,1657.2,63.6
top-cts-6,zae_top,cts (stopped in hold repair; both corners),,,,,,,
top-cts-7,zae_top,cts (setup WNS +0.9 ps at SS estimate; hold stopped at -132 ps),0.9,0.0,-132.1,,,,
top-cts-8,zae_top,cts (hold stopped at -132 ps; clk_core SS 319 to 991 ps),,,-132.1,,,,
top-grt-8,zae_top,grt (no repair; from top-cts-8),,,,0,,,
signoff-lane-3,zae_lane,sign-off (27 pass; mutants 25/30),243.0,0.0,7.8,,0,1596.6,62.8
signoff-lane-mut-4,zae_lane,mutants only (30/30 general, 85% control),,,,,,,
top-cts-9,zae_top,cts (setup WNS +0.3 ps at SS estimate; hold not repaired),0.3,0.0,,,,,
signoff-top-mut-3,zae_top,mutants only (general 86.7, control 85.0),,,,,,,
top-cts-10,zae_top,cts (setup +0.3 ps at SS estimate; hold stopped at -82.0 ps after 6200 buffers),0.3,0.0,-82.0,,,,
top-cts-11,zae_top,cts (setup +0.0 ps at SS; hold +3.2 ps at FF after 5356 buffers; estimate),0.0,0.0,3.2,,,,
top-grt-11,zae_top,grt (0 overflow; 6.45% usage; 903809 um),,,,0,,,
lane-route-8,zae_lane,finish,64.2,0.0,-1.2,0,0,1566.9,62.4
signoff-lane-4,zae_lane,sign-off (26 pass; clocks and electrical fail),229.1,0.0,9.6,,0,1608.7,
top-grt-12,zae_top,grt repaired (setup -1.9 ps at SS before the hold session; hold +11.0 ps at FF),-1.9,,11.0,0,,,
top-route-12,zae_top,finish (0 DRT violations; VSS open at the notch; GDS by do-gds),-367.3,-6463.2,-65.2,0,0,,
signoff-top-1,zae_top,sign-off in groups (pass: lock size design corners parasitics placement structure crossings; fail: equiv electrical slack lvs),-367.3,-6463.2,-65.2,,,,
lane-route-9,zae_lane,finish (root buffers at the clock pins; 0 DRT violations),,,,0,0,1649.9,63.5
signoff-lane-6,zae_lane,sign-off (SIGNOFF PASS; 28 pass),232.8,0.0,7.2,,0,1649.9,
top-cts-13,zae_top,cts (taps 603.6 to 636.5 ps at SS; hold +15.7 ps at SS after the sessions; estimate),,,15.7,,,,
top-grt-13,zae_top,grt repaired (setup -20.2 ps at SS in the report session; hold +14.3 ps),-20.2,-145.6,14.3,0,,,
top-route-13,zae_top,finish (0 DRT violations; both supplies connected),-60.1,-1763.3,-16.3,0,0,,
signoff-top-2,zae_top,sign-off (21 pass; open slack clocks electrical levels; equiv grid ir lvs fail on stale rows),-60.1,-1763.3,-16.3,,0,,
top-cts-14,zae_top,cts (taps 557.0 to 581.7 ps at SS after equalization; setup -15.9 ps and hold +16.1 ps at SS after the sessions; estimate),-15.9,,16.1,,,,
top-grt-14,zae_top,grt repaired (setup +20.0 ps at SS after the last setup session; TNS 0; hold +17.5 ps at SS),20.0,0.0,17.5,0,,,
top-route-14,zae_top,finish (0 DRT violations; both supplies connected; flat timing func SS -32.7 ps),-32.7,-331.1,-19.6,0,0,,
signoff-top-3,zae_top,sign-off (SIGNOFF OPEN; 27 pass; open slack electrical),-32.7,-331.1,-13.9,,0,12071,
top-eco-1,zae_top,ECO round 1 on top-route-14 routed (0 DRT violations; flat func SS -151.0 ps from HB1xp67 wire buffers),-151.0,-810.8,-6.3,,0,,
signoff-top-4,zae_top,sign-off on top-eco-1 round 1 (stopped; flat timing read setup -151.0 ps first),,,,,,,
top-eco-1-r2,zae_top,ECO round 2 (0 DRT violations; flat func SS -19.9 ps on 2 endpoints; flat hold shift FF -6.8 ps),-19.9,-31.2,-6.8,,0,,
signoff-top-5,zae_top,sign-off on top-eco-1 (SIGNOFF FAIL; 27 pass; electrical failed on a stale pending row; open slack),-19.9,-31.2,9.8,,0,12089,
signoff-top-5-electrical,zae_top,electrical alone with the stale row removed (13 of 13 pass),,,,,,,
top-eco-2,zae_top,threshold swaps on top-eco-1 (22 RVT cells to LVT; no new route; finish and GDS; flat func SS +5.0 ps; flat hold shift FF -6.8 ps),5.0,0.0,-6.8,,0,,
signoff-top-6,zae_top,sign-off on top-eco-2 (SIGNOFF PASS; 29 pass),5.0,0.0,9.8,,0,12089,
top-cts-15,zae_top,cts (taps on the mean arrival with routed offsets; target 538.5 ps; hold +4.4 ps at FF and +18.6 ps at SS after the sessions; estimate),,,4.4,,,,
top-grt-15,zae_top,grt repaired (setup +20.0 ps and hold +24.5 ps at SS after the sessions),20.0,0.0,24.5,0,,,
top-route-15,zae_top,finish through make (route 0 violations; two ECO rounds 0 violations; 8 threshold swaps; flat func SS +5.8 ps; flat hold func FF -7.2 ps; clk_core 606.6 ps and skew 113.9 ps at SS),5.8,0.0,-7.2,0,0,,
signoff-top-7-slack,zae_top,sign-off slack alone on top-route-15 (PASS; setup +5.8 ps; hold +3.1 ps),5.8,0.0,3.1,,,,
lane-route-10,zae_lane,finish by make from a clean checkout at a5464b1 (0 DRT violations),235.7,0.0,7.1,0,0,1649.9,63.5
signoff-lane-7,zae_lane,sign-off on lane-route-10 (SIGNOFF PASS; 28 pass),235.7,0.0,7.1,,0,1649.9,
top-cts-17,zae_top,cts from a clean checkout at a5464b1 (8 clock gates moved to a nearer leaf; taps 516.2 to 538.9 ps at SS before the last pads; estimate),,,18.6,,,,
top-grt-17,zae_top,grt repaired (0 overflow; setup +20.1 ps and hold +25.1 ps at SS after the sessions),20.1,0.0,25.1,0,,,
top-route-17,zae_top,finish through make (route 0 violations; two ECO rounds 0 violations; 25 threshold swaps; flat func SS +6.2 ps; flat hold met (+7.1 ps at FF); clk_core 599.2 ps and skew 103.4 ps at SS),6.2,0.0,7.1,0,0,12071.9,
signoff-top-8,zae_top,sign-off on top-route-17 (SIGNOFF FAIL; 28 pass; electrical fails on one pin at 462.5 ps of slew),6.2,0.0,10.3,,0,12071.9,
top-route-18,zae_top,finish (top-route-17's route stage plus the slew step at 96ae5c6: 1 buffer; 2 routes after DRT-1231; 0 violations; flat func SS +6.2 ps; flat hold met (+7.1 ps at FF); clk_core 599.2 ps and skew 103.4 ps at SS),6.2,0.0,7.1,0,0,,
signoff-top-9,zae_top,sign-off on top-route-18 (stopped after 14 checks; 13 pass; electrical failed only on its stale pending row),6.2,0.0,,,,,
top-cts-18,zae_top,cts on branch tree at fc9e468 (west trunk at x 64.180 um between M7 straps; 10 clock gates moved),,,,,,,
top-grt-18,zae_top,grt repaired on branch tree (0 overflow; setup +20.2 ps and hold +25.9 ps at SS; west trunk globally routed on M5),20.2,0.0,25.9,0,,,
top-route-19,zae_top,detailed route on branch tree (0 violations; flat before the ECO rounds: func SS -41.7 ps; clk_core 634.3 ps and skew 139.8 ps at SS); stopped in the first ECO round,-41.7,-456.7,-14.3,0,0,,
top-route-20,zae_top,finish (top-route-18 plus three clock cells as RVT at 9e09f15; flat skew 95.1 ps but shift FF hold -19.1 ps at the completion port's inputs),6.2,0.0,-19.1,0,0,,
signoff-top-10,zae_top,sign-off on top-route-20 (stopped after 146 s),,,,,,,
top-route-21,zae_top,finish (top-route-18 plus two clock cells as RVT at e56f738; flat timing PASS: func SS +6.2 ps; hold +3.6 ps at FF; clk_core 599.2 ps and skew 95.1 ps at SS),6.2,0.0,3.6,0,0,,
signoff-top-11,zae_top,sign-off on top-route-21 (SIGNOFF PASS; 29 pass),6.2,0.0,10.3,,0,12072,
release-1-lane,zae_lane,finish and sign-off (make signoff from a clean checkout at b0bea70; SIGNOFF PASS zae_lane 29 checks; a different routing than lane-route-10 from the same files),235.4,0.0,7.1,0,0,1649.9,
top-route-22-trial,zae_top,first detailed route only (top-grt-17 with the trunk guides; flat timing on its extraction: clk_core 578.4 ps and skew 83.4 ps at SS; hold before the ECO rounds),-44.3,-530.4,-39.5,0,0,,
release-1-top,zae_top,grt (make signoff from a clean checkout at b0bea70; stopped in the route stage when the trunk guides went in),20.1,,25.1,0,,,
signoff-lane-8,zae_lane,sign-off on lane-route-10 with the testbench of e480a89 (SIGNOFF PASS; 28 pass; 34 minutes at -j 6),235.7,0.0,7.1,,0,1649.9,
release-2-lane,zae_lane,finish and sign-off (make signoff from a clean checkout of dcb6d08 at 12 threads; SIGNOFF PASS zae_lane 29 checks; 0 DRT violations),236.6,0.0,7.5,0,0,1649.9,
release-2-top-grt,zae_top,grt (make signoff from a clean checkout of dcb6d08 at 12 threads; 0 overflow),19.5,,25.1,0,,,
top-route-22,zae_top,finish (release-2; first whole route stage with the trunk guides; flat timing PASS: func SS +10.6 ps; hold +7.5 ps at FF; clk_core 597.2 ps and skew 92.7 ps at SS; top sign-off stopped unfinished),10.6,0.0,7.5,0,0,,
signoff-top-12,zae_top,sign-off on top-route-22 (release-2; SIGNOFF PASS; 29 pass; 83 minutes at -j 12),10.6,0.0,10.5,,0,12070.8,
build-13-lane,zae_lane,sign-off (build-13; 65.016 x 120 um; SIGNOFF PASS; 28 pass; --record),221.0,0.0,7.5,0,0,1687.1,58.6
build-13-top-grt,zae_top,grt (build-13; 0 overflow; four lane divider endpoints short at the check session),-100.0,,23.1,0,,,
build-13-top,zae_top,sign-off on the route stage with incremental ECO routes (build-13; SIGNOFF PASS; 29 pass; 50 minutes at -j 11; flat timing FAIL on clk_core insertion 608.3 ps and skew 144.2 ps),10.2,0.0,7.4,0,0,12103.8,
session-14-top,zae_top,sign-off (fa4ad0b; SIGNOFF FAIL on the bench's run count and one clock-pin slew of 97.1 ps; flat timing FAIL on clk_core insertion 601.5 ps and skew 104.6 ps),4.5,0.0,12.1,0,0,,
session-15-top-eco-1,zae_top,sign-off after the first clock ECO (b6e4804; stopped after slack: shift FF hold -4.5 ps on 13 clk_cfg to clk_core endpoints),,,-4.5,,,,
session-15-lane,zae_lane,sign-off (3d63f8d; SIGNOFF PASS; 28 pass; shift offsets 23/18/13 ps),222.5,0.0,3.7,0,0,1670.1,58.3
session-15-top,zae_top,sign-off after the clock ECO (3d63f8d; SIGNOFF PASS; 29 pass; flat timing PASS at 31967a5 with clk_core 502.2 to 595.2 ps),4.2,0.0,12.3,0,0,12114,
