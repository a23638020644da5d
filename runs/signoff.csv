name,figure,value
tws,bench_burst_end_ns,1278.9
tws,bench_burst_start_ns,1016.65
tws,bench_cycles,2636
tws,bench_insert_rate_pct,100
tws,bench_issue_rate_pct,100
tws,bench_migrate_rate_pct,100
tws,bench_tick_gap_cycles,14
tws,cell_area_um2,10979.2
tws,core_area_um2,32854.2
tws,die_area_um2,34063.5
tws,excepted_endpoints,5982
tws,exceptions,10
tws,hold_slack_ns,0.004005
tws,max_delays_ns,1.176
tws,period_ns,1.1765
tws,power_mw,89.0988
tws,setup_slack_ns,0.016825
tws,synth_cells,71846
tws,timed_endpoints,84772
tws,wire_length_um,522733
