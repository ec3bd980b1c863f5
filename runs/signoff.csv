name,figure,value
ntm,bench_candidate_rate_pct,96.21
ntm,bench_pair_port_bubbles,0
ntm,bench_return_stall_cycles,0
ntm,bench_tower_box_order_rate_pct,92.88
ntm,bench_tower_spread_order_rate_pct,95.79
ntm,cell_area_um2,17290.2
ntm,core_area_um2,38925.1
ntm,die_area_um2,40672.4
ntm,excepted_endpoints,0
ntm,exceptions,1
ntm,hold_slack_ns,0.00342
ntm,period_ns,0.888889
ntm,power_mw,142.819
ntm,setup_slack_ns,0.002175
ntm,synth_cells,88541
ntm,timed_endpoints,105081
ntm,wire_length_um,796840
