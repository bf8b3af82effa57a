name,figure,value
wdir_bank,bench_bank_latency_cycles,5
wdir_bank,bench_slice_latency_cycles,10
wdir_bank,bench_steady_end_ns,9895.7
wdir_bank,bench_steady_start_ns,7671.7
wdir_bank,bench_transactions_per_cycle,2
wdir_bank,cell_area_um2,3298.61
wdir_bank,core_area_um2,21045.6
wdir_bank,die_area_um2,22320.2
wdir_bank,excepted_endpoints,0
wdir_bank,exceptions,4
wdir_bank,hold_slack_ns,0.010153
wdir_bank,period_ns,1.111
wdir_bank,power_mw,29.8687
wdir_bank,setup_slack_ns,0.119142
wdir_bank,synth_cells,18191
wdir_bank,timed_endpoints,15712
wdir_bank,wire_length_um,232948
wdir_bank_1g,bench_bank_latency_cycles,5
wdir_bank_1g,bench_slice_latency_cycles,10
wdir_bank_1g,bench_steady_end_ns,8921
wdir_bank_1g,bench_steady_start_ns,6921
wdir_bank_1g,bench_transactions_per_cycle,2
wdir_bank_1g,cell_area_um2,3262.67
wdir_bank_1g,core_area_um2,21045.6
wdir_bank_1g,die_area_um2,22320.2
wdir_bank_1g,excepted_endpoints,0
wdir_bank_1g,exceptions,4
wdir_bank_1g,hold_slack_ns,0.010977
wdir_bank_1g,period_ns,1
wdir_bank_1g,power_mw,30.0888
wdir_bank_1g,setup_slack_ns,0.059493
wdir_bank_1g,synth_cells,18267
wdir_bank_1g,timed_endpoints,15716
wdir_bank_1g,wire_length_um,223342
wdir_bank_8w,bench_bank_latency_cycles,5
wdir_bank_8w,bench_slice_latency_cycles,10
wdir_bank_8w,bench_steady_end_ns,7618.3
wdir_bank_8w,bench_steady_start_ns,5394.3
wdir_bank_8w,bench_transactions_per_cycle,2
wdir_bank_8w,cell_area_um2,2462.45
wdir_bank_8w,core_area_um2,13433.2
wdir_bank_8w,die_area_um2,15823.8
wdir_bank_8w,excepted_endpoints,0
wdir_bank_8w,exceptions,4
wdir_bank_8w,hold_slack_ns,0.009895
wdir_bank_8w,period_ns,1.111
wdir_bank_8w,power_mw,20.7093
wdir_bank_8w,setup_slack_ns,0.151205
wdir_bank_8w,synth_cells,13782
wdir_bank_8w,timed_endpoints,12872
wdir_bank_8w,wire_length_um,149848
wdir_slice,bench_bank_latency_cycles,5
wdir_slice,bench_slice_latency_cycles,10
wdir_slice,bench_steady_end_ns,9895.7
wdir_slice,bench_steady_start_ns,7671.7
wdir_slice,bench_transactions_per_cycle,2
wdir_slice,cell_area_um2,3281.59
wdir_slice,core_area_um2,100091
wdir_slice,die_area_um2,100778
wdir_slice,excepted_endpoints,1060
wdir_slice,exceptions,10
wdir_slice,hold_slack_ns,0.008563
wdir_slice,max_delays_ns,1.111
wdir_slice,period_ns,1.111
wdir_slice,power_mw,130.77
wdir_slice,setup_slack_ns,0.128192
wdir_slice,synth_cells,13145
wdir_slice,timed_endpoints,23622
wdir_slice,wire_length_um,221272
wdir_slice_1g,bench_bank_latency_cycles,5
wdir_slice_1g,bench_slice_latency_cycles,10
wdir_slice_1g,bench_steady_end_ns,8921
wdir_slice_1g,bench_steady_start_ns,6921
wdir_slice_1g,bench_transactions_per_cycle,2
wdir_slice_1g,cell_area_um2,3288.97
wdir_slice_1g,core_area_um2,100091
wdir_slice_1g,die_area_um2,100778
wdir_slice_1g,excepted_endpoints,1068
wdir_slice_1g,exceptions,10
wdir_slice_1g,hold_slack_ns,0.010685
wdir_slice_1g,max_delays_ns,1
wdir_slice_1g,period_ns,1
wdir_slice_1g,power_mw,132.137
wdir_slice_1g,setup_slack_ns,0.059098
wdir_slice_1g,synth_cells,13655
wdir_slice_1g,timed_endpoints,23622
wdir_slice_1g,wire_length_um,215435
wdir_slice_8w,bench_bank_latency_cycles,5
wdir_slice_8w,bench_slice_latency_cycles,10
wdir_slice_8w,bench_steady_end_ns,7618.3
wdir_slice_8w,bench_steady_start_ns,5394.3
wdir_slice_8w,bench_transactions_per_cycle,2
wdir_slice_8w,cell_area_um2,3152.17
wdir_slice_8w,core_area_um2,72766.7
wdir_slice_8w,die_area_um2,73350.7
wdir_slice_8w,excepted_endpoints,1068
wdir_slice_8w,exceptions,10
wdir_slice_8w,hold_slack_ns,0.013403
wdir_slice_8w,max_delays_ns,1.111
wdir_slice_8w,period_ns,1.111
wdir_slice_8w,power_mw,93.8801
wdir_slice_8w,setup_slack_ns,0.098612
wdir_slice_8w,synth_cells,13096
wdir_slice_8w,timed_endpoints,23602
wdir_slice_8w,wire_length_um,203276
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
