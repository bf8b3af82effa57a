name,figure,value
wdir_bank,bench_bank_latency_cycles,5
wdir_bank,bench_slice_latency_cycles,10
wdir_bank,bench_steady_end_ns,9895.7
wdir_bank,bench_steady_start_ns,7671.7
wdir_bank,bench_transactions_per_cycle,2
wdir_bank,cell_area_um2,3415.07
wdir_bank,core_area_um2,21045.6
wdir_bank,die_area_um2,22320.2
wdir_bank,excepted_endpoints,0
wdir_bank,exceptions,4
wdir_bank,hold_slack_ns,0.010216
wdir_bank,period_ns,1.111
wdir_bank,power_mw,30.1862
wdir_bank,setup_slack_ns,0.117882
wdir_bank,synth_cells,18759
wdir_bank,timed_endpoints,16488
wdir_bank,wire_length_um,245465
wdir_bank_1g,bench_bank_latency_cycles,5
wdir_bank_1g,bench_slice_latency_cycles,10
wdir_bank_1g,bench_steady_end_ns,8921
wdir_bank_1g,bench_steady_start_ns,6921
wdir_bank_1g,bench_transactions_per_cycle,2
wdir_bank_1g,cell_area_um2,3423.03
wdir_bank_1g,core_area_um2,21045.6
wdir_bank_1g,die_area_um2,22320.2
wdir_bank_1g,excepted_endpoints,0
wdir_bank_1g,exceptions,4
wdir_bank_1g,hold_slack_ns,0.013176
wdir_bank_1g,period_ns,1
wdir_bank_1g,power_mw,30.5761
wdir_bank_1g,setup_slack_ns,0.088274
wdir_bank_1g,synth_cells,18913
wdir_bank_1g,timed_endpoints,16484
wdir_bank_1g,wire_length_um,248250
wdir_bank_8w,bench_bank_latency_cycles,5
wdir_bank_8w,bench_slice_latency_cycles,10
wdir_bank_8w,bench_steady_end_ns,7618.3
wdir_bank_8w,bench_steady_start_ns,5394.3
wdir_bank_8w,bench_transactions_per_cycle,2
wdir_bank_8w,cell_area_um2,2632.14
wdir_bank_8w,core_area_um2,13433.2
wdir_bank_8w,die_area_um2,15823.8
wdir_bank_8w,excepted_endpoints,0
wdir_bank_8w,exceptions,4
wdir_bank_8w,hold_slack_ns,0.013733
wdir_bank_8w,period_ns,1.111
wdir_bank_8w,power_mw,20.9104
wdir_bank_8w,setup_slack_ns,0.103388
wdir_bank_8w,synth_cells,14332
wdir_bank_8w,timed_endpoints,13400
wdir_bank_8w,wire_length_um,157953
wdir_slice,bench_bank_latency_cycles,5
wdir_slice,bench_slice_latency_cycles,10
wdir_slice,bench_steady_end_ns,9895.7
wdir_slice,bench_steady_start_ns,7671.7
wdir_slice,bench_transactions_per_cycle,2
wdir_slice,cell_area_um2,3187.74
wdir_slice,core_area_um2,100091
wdir_slice,die_area_um2,100778
wdir_slice,excepted_endpoints,1068
wdir_slice,exceptions,10
wdir_slice,hold_slack_ns,0.014115
wdir_slice,max_delays_ns,1.111
wdir_slice,period_ns,1.111
wdir_slice,power_mw,131.775
wdir_slice,setup_slack_ns,0.119721
wdir_slice,synth_cells,13083
wdir_slice,timed_endpoints,23622
wdir_slice,wire_length_um,216082
wdir_slice_1g,bench_bank_latency_cycles,5
wdir_slice_1g,bench_slice_latency_cycles,10
wdir_slice_1g,bench_steady_end_ns,8921
wdir_slice_1g,bench_steady_start_ns,6921
wdir_slice_1g,bench_transactions_per_cycle,2
wdir_slice_1g,cell_area_um2,3315.08
wdir_slice_1g,core_area_um2,100091
wdir_slice_1g,die_area_um2,100778
wdir_slice_1g,excepted_endpoints,1068
wdir_slice_1g,exceptions,10
wdir_slice_1g,hold_slack_ns,0.013338
wdir_slice_1g,max_delays_ns,1
wdir_slice_1g,period_ns,1
wdir_slice_1g,power_mw,133.95
wdir_slice_1g,setup_slack_ns,0.079841
wdir_slice_1g,synth_cells,13309
wdir_slice_1g,timed_endpoints,23626
wdir_slice_1g,wire_length_um,219336
wdir_slice_8w,bench_bank_latency_cycles,5
wdir_slice_8w,bench_slice_latency_cycles,10
wdir_slice_8w,bench_steady_end_ns,7618.3
wdir_slice_8w,bench_steady_start_ns,5394.3
wdir_slice_8w,bench_transactions_per_cycle,2
wdir_slice_8w,cell_area_um2,3187.22
wdir_slice_8w,core_area_um2,72766.7
wdir_slice_8w,die_area_um2,73350.7
wdir_slice_8w,excepted_endpoints,1068
wdir_slice_8w,exceptions,10
wdir_slice_8w,hold_slack_ns,0.013248
wdir_slice_8w,max_delays_ns,1.111
wdir_slice_8w,period_ns,1.111
wdir_slice_8w,power_mw,94.6237
wdir_slice_8w,setup_slack_ns,0.129463
wdir_slice_8w,synth_cells,13106
wdir_slice_8w,timed_endpoints,23606
wdir_slice_8w,wire_length_um,204032
wdir_slice_eco,bench_bank_latency_cycles,5
wdir_slice_eco,bench_slice_latency_cycles,10
wdir_slice_eco,bench_steady_end_ns,9895.7
wdir_slice_eco,bench_steady_start_ns,7671.7
wdir_slice_eco,bench_transactions_per_cycle,2
wdir_slice_eco,cell_area_um2,3281.59
wdir_slice_eco,core_area_um2,100091
wdir_slice_eco,die_area_um2,100778
wdir_slice_eco,excepted_endpoints,1068
wdir_slice_eco,exceptions,10
wdir_slice_eco,hold_slack_ns,0.008563
wdir_slice_eco,max_delays_ns,1.111
wdir_slice_eco,period_ns,1.111
wdir_slice_eco,power_mw,130.771
wdir_slice_eco,setup_slack_ns,0.12814
wdir_slice_eco,synth_cells,13079
wdir_slice_eco,timed_endpoints,23624
wdir_slice_eco,wire_length_um,221656
