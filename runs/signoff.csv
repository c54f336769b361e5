name,figure,value
fbc,bench_cycles_per_tile,80
fbc,bench_latency_cycles,25
fbc,cell_area_um2,9927.84
fbc,core_area_um2,23882
fbc,die_area_um2,25274.7
fbc,excepted_endpoints,648
fbc,exceptions,10
fbc,hold_slack_ns,0.005818
fbc,max_delays_ns,0.68
fbc,period_ns,0.68
fbc,power_mw,72.3511
fbc,setup_slack_ns,0.021936
fbc,synth_cells,59258
fbc,timed_endpoints,46224
fbc,wire_length_um,474409
fbc_status_clear,bench_cycles_per_tile,80
fbc_status_clear,bench_latency_cycles,25
fbc_status_clear,cell_area_um2,9936.93
fbc_status_clear,core_area_um2,23882
fbc_status_clear,die_area_um2,25274.7
fbc_status_clear,excepted_endpoints,656
fbc_status_clear,exceptions,10
fbc_status_clear,hold_slack_ns,0.005818
fbc_status_clear,max_delays_ns,0.68
fbc_status_clear,period_ns,0.68
fbc_status_clear,power_mw,72.3602
fbc_status_clear,setup_slack_ns,0.021936
fbc_status_clear,synth_cells,58812
fbc_status_clear,timed_endpoints,46248
fbc_status_clear,wire_length_um,474746
