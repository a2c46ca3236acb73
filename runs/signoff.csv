name,figure,value
lastovo,bench_iteration_cycles,1085
lastovo,cell_area_um2,8957.09
lastovo,core_area_um2,50922.8
lastovo,die_area_um2,53014.2
lastovo,excepted_endpoints,500
lastovo,exceptions,30
lastovo,hold_slack_ns,0.0086
lastovo,max_delays_ns,5
lastovo,period_ns,1
lastovo,power_mw,83.4206
lastovo,setup_slack_ns,0.077721
lastovo,synth_cells,47325
lastovo,timed_endpoints,60684
lastovo,wire_length_um,785509
