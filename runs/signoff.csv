name,figure,value
ntm,bench_candidate_rate_pct,96.74
ntm,bench_pair_port_bubbles,0
ntm,bench_return_stall_cycles,0
ntm,cell_area_um2,15549.9
ntm,core_area_um2,38925.1
ntm,die_area_um2,40672.4
ntm,excepted_endpoints,0
ntm,exceptions,2
ntm,hold_slack_ns,-0.045892
ntm,period_ns,0.888889
ntm,power_mw,123.461
ntm,setup_slack_ns,-0.190194
ntm,synth_cells,86859
ntm,timed_endpoints,79714
ntm,wire_length_um,725794
