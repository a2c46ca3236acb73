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
lastovo_1200,bench_iteration_cycles,1085
lastovo_1200,cell_area_um2,9244.65
lastovo_1200,core_area_um2,51268.1
lastovo_1200,die_area_um2,53366.4
lastovo_1200,excepted_endpoints,488
lastovo_1200,exceptions,34
lastovo_1200,hold_slack_ns,0.004038
lastovo_1200,max_delays_ns,4.833
lastovo_1200,period_ns,0.833
lastovo_1200,power_mw,104.068
lastovo_1200,setup_slack_ns,0.039148
lastovo_1200,synth_cells,50149
lastovo_1200,timed_endpoints,62822
lastovo_1200,wire_length_um,854635
lastovo_compact,bench_iteration_cycles,1085
lastovo_compact,cell_area_um2,9279
lastovo_compact,core_area_um2,43303.9
lastovo_compact,die_area_um2,45234.3
lastovo_compact,excepted_endpoints,996
lastovo_compact,exceptions,30
lastovo_compact,hold_slack_ns,0.002823
lastovo_compact,max_delays_ns,5
lastovo_compact,period_ns,1
lastovo_compact,power_mw,90.6963
lastovo_compact,setup_slack_ns,0.106944
lastovo_compact,synth_cells,50174
lastovo_compact,timed_endpoints,62822
lastovo_compact,wire_length_um,802334
lastovo_eco,bench_iteration_cycles,1085
lastovo_eco,cell_area_um2,9156.27
lastovo_eco,core_area_um2,51268.1
lastovo_eco,die_area_um2,53366.4
lastovo_eco,excepted_endpoints,484
lastovo_eco,exceptions,30
lastovo_eco,hold_slack_ns,0.003035
lastovo_eco,max_delays_ns,5
lastovo_eco,period_ns,1
lastovo_eco,power_mw,90.5026
lastovo_eco,setup_slack_ns,0.078053
lastovo_eco,synth_cells,50210
lastovo_eco,timed_endpoints,62822
lastovo_eco,wire_length_um,829856
lastovo_metal,bench_iteration_cycles,1085
lastovo_metal,cell_area_um2,9353.17
lastovo_metal,core_area_um2,51268.1
lastovo_metal,die_area_um2,53366.4
lastovo_metal,excepted_endpoints,1000
lastovo_metal,exceptions,34
lastovo_metal,hold_slack_ns,0.003978
lastovo_metal,max_delays_ns,4.833
lastovo_metal,period_ns,0.833
lastovo_metal,power_mw,104.28
lastovo_metal,setup_slack_ns,0.024136
lastovo_metal,synth_cells,50196
lastovo_metal,timed_endpoints,62822
lastovo_metal,wire_length_um,857301
lastovo_spares,bench_iteration_cycles,1085
lastovo_spares,cell_area_um2,9353.17
lastovo_spares,core_area_um2,51268.1
lastovo_spares,die_area_um2,53366.4
lastovo_spares,excepted_endpoints,488
lastovo_spares,exceptions,34
lastovo_spares,hold_slack_ns,0.003978
lastovo_spares,max_delays_ns,4.833
lastovo_spares,period_ns,0.833
lastovo_spares,power_mw,104.3
lastovo_spares,setup_slack_ns,0.024136
lastovo_spares,synth_cells,50149
lastovo_spares,timed_endpoints,62822
lastovo_spares,wire_length_um,856955
