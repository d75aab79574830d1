name,figure,value
cic,bench_bist_end_ns,191418
cic,bench_bist_start_ns,170370
cic,bench_event_cycles,960
cic,bench_workload_end_ns,149036
cic,bench_workload_start_ns,125038
cic,cell_area_um2,1.51132e+06
cic,core_area_um2,4.11948e+06
cic,die_area_um2,7.59344e+06
cic,excepted_endpoints,2686
cic,exceptions,36
cic,hold_slack_ns,0.111964
cic,max_delays_ns,196.666
cic,multicycles,5
cic,period_ns,8.333
cic,power_mw,114.76
cic,setup_slack_ns,0
cic,synth_cells,72339
cic,timed_endpoints,106155
cic,wire_length_um,6.98607e+06
