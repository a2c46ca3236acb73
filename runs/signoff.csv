name,figure,value
lastovo,bench_iteration_cycles,1085
lastovo,cell_area_um2,9082.19
lastovo,core_area_um2,51268.1
lastovo,die_area_um2,53366.4
lastovo,excepted_endpoints,484
lastovo,exceptions,30
lastovo,hold_slack_ns,0.003029
lastovo,max_delays_ns,5
lastovo,period_ns,1
lastovo,power_mw,90.2022
lastovo,setup_slack_ns,0.09079
lastovo,synth_cells,48913
lastovo,timed_endpoints,62474
lastovo,wire_length_um,815932
