name,figure,value
zae_lane,bench_cycles,48546
zae_lane,bench_depth32_next_unit_wait_cycles,8217
zae_lane,bench_depth64_next_unit_wait_cycles,8
zae_lane,bench_drain_rate_pct,100
zae_lane,bench_ingest_rate_pct,100
zae_lane,bench_offset_order_ingest_pct,27.92
zae_lane,bench_single_unit_lane_pct,98.47
zae_lane,cell_area_um2,1670.07
zae_lane,core_area_um2,7707.45
zae_lane,die_area_um2,7801.92
zae_lane,excepted_endpoints,0
zae_lane,exceptions,2
zae_lane,hold_slack_ns,0.003717
zae_lane,period_ns,1.176
zae_lane,power_mw,8.17293
zae_lane,setup_slack_ns,0.222528
zae_lane,synth_cells,7716
zae_lane,timed_endpoints,9234
zae_lane,wire_length_um,73785.5
zae_top,bench_cycles,48546
zae_top,bench_depth32_next_unit_wait_cycles,8217
zae_top,bench_depth64_next_unit_wait_cycles,8
zae_top,bench_drain_rate_pct,100
zae_top,bench_ingest_rate_pct,100
zae_top,bench_offset_order_ingest_pct,27.92
zae_top,bench_single_unit_lane_pct,98.47
zae_top,cell_area_um2,12114.4
zae_top,core_area_um2,262342
zae_top,die_area_um2,263453
zae_top,excepted_endpoints,48
zae_top,exceptions,8
zae_top,hold_slack_ns,0.01209
zae_top,max_delays_ns,11.176
zae_top,period_ns,1.176
zae_top,power_mw,88.2765
zae_top,setup_slack_ns,0.010323
zae_top,synth_cells,57970
zae_top,timed_endpoints,70092
zae_top,wire_length_um,795744
