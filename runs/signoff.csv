name,figure,value
tws,bench_burst_cycles,242
tws,bench_burst_end_ns,3052.31
tws,bench_burst_start_ns,2768.89
tws,bench_cycles,7449
tws,bench_heap_full_side_every_edge_far_even_pct,99.17
tws,bench_heap_full_side_every_edge_far_odd_pct,99.17
tws,bench_heap_full_side_every_other_far_even_pct,99.17
tws,bench_heap_full_side_every_other_far_odd_pct,99.17
tws,bench_heap_full_side_every_other_late_far_even_pct,99.17
tws,bench_heap_full_side_every_other_late_far_odd_pct,100
tws,bench_heap_full_side_none_far_even_pct,99.17
tws,bench_heap_full_side_none_far_odd_pct,99.17
tws,bench_heap_full_side_one_in_three_far_even_pct,99.17
tws,bench_heap_full_side_one_in_three_far_odd_pct,99.17
tws,bench_heap_full_side_two_in_three_far_even_pct,99.17
tws,bench_heap_full_side_two_in_three_far_odd_pct,99.17
tws,bench_heap_move_even_done_edges,131
tws,bench_heap_move_even_insert_done_edges,137
tws,bench_heap_move_odd_done_edges,131
tws,bench_heap_move_odd_insert_done_edges,137
tws,bench_heap_move_spread_done_edges,134
tws,bench_heap_move_spread_insert_done_edges,133
tws,bench_heap_move_times_ascending_even_done_edges,131
tws,bench_heap_move_times_ascending_even_insert_done_edges,137
tws,bench_heap_move_times_ascending_odd_done_edges,131
tws,bench_heap_move_times_ascending_odd_insert_done_edges,137
tws,bench_heap_move_times_ascending_spread_done_edges,134
tws,bench_heap_move_times_ascending_spread_insert_done_edges,133
tws,bench_heap_move_times_random_even_done_edges,131
tws,bench_heap_move_times_random_even_insert_done_edges,137
tws,bench_heap_move_times_random_odd_done_edges,131
tws,bench_heap_move_times_random_odd_insert_done_edges,137
tws,bench_heap_move_times_random_spread_done_edges,135
tws,bench_heap_move_times_random_spread_insert_done_edges,134
tws,bench_heap_rate_alternate_insert_pct,100
tws,bench_heap_rate_alternate_pct,99.17
tws,bench_heap_rate_random1_insert_pct,100
tws,bench_heap_rate_random1_pct,100
tws,bench_heap_rate_random2_insert_pct,100
tws,bench_heap_rate_random2_pct,100
tws,bench_heap_rate_random3_insert_pct,100
tws,bench_heap_rate_random3_pct,100
tws,bench_heap_rate_random4_insert_pct,100
tws,bench_heap_rate_random4_pct,100
tws,bench_insert_rate_pct,100
tws,bench_issue_rate_pct,100
tws,bench_migrate_rate_pct,100
tws,cell_area_um2,11701.5
tws,core_area_um2,32730.5
tws,die_area_um2,33937.5
tws,excepted_endpoints,5986
tws,exceptions,10
tws,hold_slack_ns,0.005039
tws,max_delays_ns,1.176
tws,period_ns,1.1765
tws,power_mw,91.8007
tws,setup_slack_ns,0.012182
tws,synth_cells,78737
tws,timed_endpoints,85069
tws,wire_length_um,596316
