name,figure,value
fbc,bench_cycles_per_tile,80
fbc,bench_latency_cycles,25
fbc,cell_area_um2,9847.68
fbc,core_area_um2,23882.7
fbc,die_area_um2,25274
fbc,excepted_endpoints,648
fbc,exceptions,10
fbc,hold_slack_ns,0.006224
fbc,max_delays_ns,0.68
fbc,period_ns,0.68
fbc,power_mw,335.105
fbc,setup_slack_ns,0.026796
fbc,synth_cells,58189
fbc,timed_endpoints,46140
fbc,wire_length_um,477589
