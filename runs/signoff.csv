name,figure,value
pmon,bench_rate_latency_cycles,634
pmon,bench_symbols_per_cycle,16
pmon,cell_area_um2,8050.01
pmon,core_area_um2,53207.7
pmon,die_area_um2,55027.6
pmon,excepted_endpoints,360
pmon,exceptions,16
pmon,hold_slack_ns,0.003673
pmon,max_delays_ns,1
pmon,period_ns,1
pmon,power_mw,235.16
pmon,setup_slack_ns,0.008084
pmon,synth_cells,46408
pmon,timed_endpoints,33778
pmon,wire_length_um,398082
pmon_accum,bench_rate_latency_cycles,634
pmon_accum,bench_symbols_per_cycle,16
pmon_accum,cell_area_um2,2533.97
pmon_accum,core_area_um2,7619.51
pmon_accum,die_area_um2,8044.66
pmon_accum,excepted_endpoints,0
pmon_accum,exceptions,2
pmon_accum,hold_slack_ns,0.010064
pmon_accum,period_ns,1
pmon_accum,power_mw,54.2936
pmon_accum,setup_slack_ns,0.008372
pmon_accum,synth_cells,15170
pmon_accum,timed_endpoints,10062
pmon_accum,wire_length_um,102258
