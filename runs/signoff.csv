name,figure,value
balaton_evr,bench_cut_burst_cut_dropped,26
balaton_evr,bench_cut_burst_cut_expected,171
balaton_evr,bench_cut_burst_cut_logged,145
balaton_evr,bench_cut_burst_cut_queue_demand,153
balaton_evr,bench_cut_burst_fired_dropped,53
balaton_evr,bench_cut_burst_fired_expected,198
balaton_evr,bench_cut_burst_pulses_logged,128
balaton_evr,bench_fire_rate_per_slice,1
balaton_evr,bench_log_rate,1
balaton_evr,bench_steady_end_ns,855077
balaton_evr,bench_steady_start_ns,854204
balaton_evr,bench_trigger_latency_cycles,4
balaton_evr,bench_trigger_latency_spread_cycles,0
balaton_evr,cell_area_um2,1.57108e+06
balaton_evr,core_area_um2,6.7456e+06
balaton_evr,die_area_um2,6.80296e+06
balaton_evr,excepted_endpoints,124631
balaton_evr,exceptions,25
balaton_evr,hold_slack_ns,0.104989
balaton_evr,max_delays_ns,9.09
balaton_evr,multicycles,3
balaton_evr,period_ns,9.09
balaton_evr,power_mw,338.369
balaton_evr,setup_slack_ns,0.037102
balaton_evr,synth_cells,78391
balaton_evr,timed_endpoints,234241
balaton_evr,wire_length_um,7.52834e+06
balaton_evr-eco1,bench_cut_burst_cut_dropped,26
balaton_evr-eco1,bench_cut_burst_cut_expected,171
balaton_evr-eco1,bench_cut_burst_cut_logged,145
balaton_evr-eco1,bench_cut_burst_cut_queue_demand,153
balaton_evr-eco1,bench_cut_burst_fired_dropped,53
balaton_evr-eco1,bench_cut_burst_fired_expected,198
balaton_evr-eco1,bench_cut_burst_pulses_logged,128
balaton_evr-eco1,bench_fire_rate_per_slice,1
balaton_evr-eco1,bench_log_rate,1
balaton_evr-eco1,bench_steady_end_ns,855077
balaton_evr-eco1,bench_steady_start_ns,854204
balaton_evr-eco1,bench_trigger_latency_cycles,4
balaton_evr-eco1,bench_trigger_latency_spread_cycles,0
balaton_evr-eco1,cell_area_um2,1.59043e+06
balaton_evr-eco1,core_area_um2,6.7456e+06
balaton_evr-eco1,die_area_um2,6.80296e+06
balaton_evr-eco1,excepted_endpoints,125248
balaton_evr-eco1,exceptions,25
balaton_evr-eco1,hold_slack_ns,0.098696
balaton_evr-eco1,max_delays_ns,9.09
balaton_evr-eco1,multicycles,3
balaton_evr-eco1,period_ns,9.09
balaton_evr-eco1,power_mw,342.678
balaton_evr-eco1,setup_slack_ns,0.192569
balaton_evr-eco1,synth_cells,78353
balaton_evr-eco1,timed_endpoints,234600
balaton_evr-eco1,wire_length_um,7.95582e+06
