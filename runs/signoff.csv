name,figure,value
fbc,bench_cycles_per_tile,80
fbc,bench_latency_cycles,25
fbc,cell_area_um2,10101.5
fbc,core_area_um2,23882
fbc,die_area_um2,25274.7
fbc,excepted_endpoints,656
fbc,exceptions,10
fbc,hold_slack_ns,0.007593
fbc,max_delays_ns,0.68
fbc,period_ns,0.68
fbc,power_mw,66.875
fbc,setup_slack_ns,0.026058
fbc,synth_cells,56669
fbc,timed_endpoints,46378
fbc,wire_length_um,472409
fbc_1600,bench_cycles_per_tile,80
fbc_1600,bench_latency_cycles,25
fbc_1600,cell_area_um2,10132
fbc_1600,core_area_um2,23882
fbc_1600,die_area_um2,25274.7
fbc_1600,excepted_endpoints,656
fbc_1600,exceptions,10
fbc_1600,hold_slack_ns,0.009216
fbc_1600,max_delays_ns,0.625
fbc_1600,period_ns,0.625
fbc_1600,power_mw,68.3044
fbc_1600,setup_slack_ns,0.008475
fbc_1600,synth_cells,55463
fbc_1600,timed_endpoints,46378
fbc_1600,wire_length_um,517468
fbc_saturate,bench_cycles_per_tile,80
fbc_saturate,bench_latency_cycles,25
fbc_saturate,cell_area_um2,10098.2
fbc_saturate,core_area_um2,23882
fbc_saturate,die_area_um2,25274.7
fbc_saturate,excepted_endpoints,656
fbc_saturate,exceptions,10
fbc_saturate,hold_slack_ns,0.009253
fbc_saturate,max_delays_ns,0.68
fbc_saturate,period_ns,0.68
fbc_saturate,power_mw,66.93
fbc_saturate,setup_slack_ns,0.024496
fbc_saturate,synth_cells,56524
fbc_saturate,timed_endpoints,46378
fbc_saturate,wire_length_um,478935
