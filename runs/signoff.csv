name,figure,value
balaton_evr,bench_fire_rate_per_slice,1
balaton_evr,bench_log_rate,1
balaton_evr,bench_steady_end_ns,855077
balaton_evr,bench_steady_start_ns,854204
balaton_evr,bench_trigger_latency_cycles,4
balaton_evr,bench_trigger_latency_spread_cycles,0
balaton_evr,cell_area_um2,1.57138e+06
balaton_evr,core_area_um2,6.7456e+06
balaton_evr,die_area_um2,6.80296e+06
balaton_evr,excepted_endpoints,125238
balaton_evr,exceptions,25
balaton_evr,hold_slack_ns,0.077828
balaton_evr,max_delays_ns,9.09
balaton_evr,multicycles,3
balaton_evr,period_ns,9.09
balaton_evr,power_mw,342.381
balaton_evr,setup_slack_ns,0.073949
balaton_evr,synth_cells,79185
balaton_evr,timed_endpoints,234589
balaton_evr,wire_length_um,7.91301e+06
