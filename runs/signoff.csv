name,figure,value
andernach_tpl-base,bench_latency_cycles,10
andernach_tpl-base,bench_samples_per_cycle,48
andernach_tpl-base,bench_window_end_ns,2780.79
andernach_tpl-base,bench_window_start_ns,1276.13
andernach_tpl-base,cell_area_um2,10870.2
andernach_tpl-base,core_area_um2,33635.4
andernach_tpl-base,die_area_um2,34454.3
andernach_tpl-base,excepted_endpoints,6456
andernach_tpl-base,exceptions,34
andernach_tpl-base,hold_slack_ns,0.008687
andernach_tpl-base,max_delays_ns,14.9412
andernach_tpl-base,period_ns,0.94117
andernach_tpl-base,power_mw,86.9069
andernach_tpl-base,setup_slack_ns,0.07167
andernach_tpl-base,synth_cells,57183
andernach_tpl-base,timed_endpoints,60317
andernach_tpl-base,wire_length_um,704010
andernach_tpl-base_sysref,bench_latency_cycles,10
andernach_tpl-base_sysref,bench_samples_per_cycle,48
andernach_tpl-base_sysref,bench_window_end_ns,2780.79
andernach_tpl-base_sysref,bench_window_start_ns,1276.13
andernach_tpl-base_sysref,cell_area_um2,10867.3
andernach_tpl-base_sysref,core_area_um2,33635.4
andernach_tpl-base_sysref,die_area_um2,34454.3
andernach_tpl-base_sysref,excepted_endpoints,6462
andernach_tpl-base_sysref,exceptions,36
andernach_tpl-base_sysref,fix_cells_changed,0
andernach_tpl-base_sysref,hold_slack_ns,0.009271
andernach_tpl-base_sysref,max_delays_ns,14.9412
andernach_tpl-base_sysref,period_ns,0.94117
andernach_tpl-base_sysref,power_mw,86.8078
andernach_tpl-base_sysref,setup_slack_ns,0.049656
andernach_tpl-base_sysref,synth_cells,57452
andernach_tpl-base_sysref,timed_endpoints,60460
andernach_tpl-base_sysref,wire_length_um,718039
andernach_tpl-eco,bench_latency_cycles,10
andernach_tpl-eco,bench_samples_per_cycle,48
andernach_tpl-eco,bench_window_end_ns,2780.79
andernach_tpl-eco,bench_window_start_ns,1276.13
andernach_tpl-eco,cell_area_um2,10867.4
andernach_tpl-eco,core_area_um2,33635.4
andernach_tpl-eco,die_area_um2,34454.3
andernach_tpl-eco,eco_cells_changed,1
andernach_tpl-eco,excepted_endpoints,6456
andernach_tpl-eco,exceptions,34
andernach_tpl-eco,hold_slack_ns,0.009275
andernach_tpl-eco,max_delays_ns,14.9412
andernach_tpl-eco,period_ns,0.94117
andernach_tpl-eco,power_mw,88.3165
andernach_tpl-eco,setup_slack_ns,0.074428
andernach_tpl-eco,synth_cells,57183
andernach_tpl-eco,timed_endpoints,60451
andernach_tpl-eco,wire_length_um,788041
andernach_tpl-eco_sysref,bench_latency_cycles,10
andernach_tpl-eco_sysref,bench_samples_per_cycle,48
andernach_tpl-eco_sysref,bench_window_end_ns,2780.79
andernach_tpl-eco_sysref,bench_window_start_ns,1276.13
andernach_tpl-eco_sysref,cell_area_um2,10867.4
andernach_tpl-eco_sysref,core_area_um2,33635.4
andernach_tpl-eco_sysref,die_area_um2,34454.3
andernach_tpl-eco_sysref,excepted_endpoints,6462
andernach_tpl-eco_sysref,exceptions,36
andernach_tpl-eco_sysref,fix_cells_changed,0
andernach_tpl-eco_sysref,hold_slack_ns,0.009237
andernach_tpl-eco_sysref,max_delays_ns,14.9412
andernach_tpl-eco_sysref,period_ns,0.94117
andernach_tpl-eco_sysref,power_mw,88.3804
andernach_tpl-eco_sysref,setup_slack_ns,0.049808
andernach_tpl-eco_sysref,synth_cells,57452
andernach_tpl-eco_sysref,timed_endpoints,60460
andernach_tpl-eco_sysref,wire_length_um,790807
andernach_tpl_grade56,bench_latency_cycles,10
andernach_tpl_grade56,bench_samples_per_cycle,48
andernach_tpl_grade56,bench_window_end_ns,2573.7
andernach_tpl_grade56,bench_window_start_ns,1203.36
andernach_tpl_grade56,cell_area_um2,10814.1
andernach_tpl_grade56,core_area_um2,33635.4
andernach_tpl_grade56,die_area_um2,34454.3
andernach_tpl_grade56,excepted_endpoints,6446
andernach_tpl_grade56,exceptions,36
andernach_tpl_grade56,fix_cells_changed,0
andernach_tpl_grade56,hold_slack_ns,0.005323
andernach_tpl_grade56,max_delays_ns,14.8571
andernach_tpl_grade56,period_ns,0.85714
andernach_tpl_grade56,power_mw,95.1962
andernach_tpl_grade56,setup_slack_ns,0.065188
andernach_tpl_grade56,synth_cells,56844
andernach_tpl_grade56,timed_endpoints,60446
andernach_tpl_grade56,wire_length_um,720757
andernach_tpl_portrait,bench_latency_cycles,10
andernach_tpl_portrait,bench_samples_per_cycle,48
andernach_tpl_portrait,bench_window_end_ns,2780.79
andernach_tpl_portrait,bench_window_start_ns,1276.13
andernach_tpl_portrait,cell_area_um2,10930.3
andernach_tpl_portrait,core_area_um2,33691.8
andernach_tpl_portrait,core_aspect,1.6003
andernach_tpl_portrait,die_area_um2,34511.4
andernach_tpl_portrait,excepted_endpoints,6454
andernach_tpl_portrait,exceptions,36
andernach_tpl_portrait,fix_cells_changed,0
andernach_tpl_portrait,hold_slack_ns,0.009956
andernach_tpl_portrait,max_delays_ns,14.9412
andernach_tpl_portrait,period_ns,0.94117
andernach_tpl_portrait,power_mw,87.2637
andernach_tpl_portrait,setup_slack_ns,0.088428
andernach_tpl_portrait,synth_cells,57452
andernach_tpl_portrait,timed_endpoints,60474
andernach_tpl_portrait,wire_length_um,711462
