name,figure,value
sgpm,bench_ctu_cycles,8508
sgpm,bench_latency_max,16
sgpm,cell_area_um2,8060.29
sgpm,core_area_um2,44226.2
sgpm,die_area_um2,46088.7
sgpm,excepted_endpoints,748
sgpm,exceptions,10
sgpm,hold_slack_ns,0.008487
sgpm,max_delays_ns,1
sgpm,period_ns,1
sgpm,power_mw,77.7779
sgpm,setup_slack_ns,0.02179
sgpm,synth_cells,37162
sgpm,timed_endpoints,51148
sgpm,wire_length_um,419574
sgpm_1100,bench_ctu_cycles,8508
sgpm_1100,bench_latency_max,16
sgpm_1100,cell_area_um2,8064.66
sgpm_1100,core_area_um2,44226.2
sgpm_1100,die_area_um2,46088.7
sgpm_1100,excepted_endpoints,214
sgpm_1100,exceptions,12
sgpm_1100,hold_slack_ns,0.007481
sgpm_1100,max_delays_ns,0.909
sgpm_1100,period_ns,0.909
sgpm_1100,power_mw,82.4348
sgpm_1100,setup_slack_ns,0.020728
sgpm_1100,synth_cells,37162
sgpm_1100,timed_endpoints,51148
sgpm_1100,wire_length_um,425204
sgpm_area,bench_ctu_cycles,13657
sgpm_area,bench_latency_max,17
sgpm_area,cell_area_um2,7254.05
sgpm_area,cell_power_mw,10.7457
sgpm_area,core_area_um2,27839.6
sgpm_area,die_area_um2,29321.4
sgpm_area,excepted_endpoints,748
sgpm_area,exceptions,12
sgpm_area,hold_slack_ns,0.008408
sgpm_area,max_delays_ns,1
sgpm_area,period_ns,1
sgpm_area,power_mw,43.4531
sgpm_area,setup_slack_ns,0.02492
sgpm_area,synth_cells,34717
sgpm_area,timed_endpoints,49245
sgpm_area,wire_length_um,343449
sgpm_compact,bench_ctu_cycles,8508
sgpm_compact,bench_latency_max,16
sgpm_compact,cell_area_um2,8361.31
sgpm_compact,core_area_um2,34129.8
sgpm_compact,die_area_um2,35768.4
sgpm_compact,excepted_endpoints,718
sgpm_compact,exceptions,12
sgpm_compact,hold_slack_ns,0.009926
sgpm_compact,max_delays_ns,1
sgpm_compact,period_ns,1
sgpm_compact,power_mw,78.7809
sgpm_compact,setup_slack_ns,0.11701
sgpm_compact,synth_cells,38677
sgpm_compact,timed_endpoints,51407
sgpm_compact,wire_length_um,441678
sgpm_compact_1100,bench_ctu_cycles,8508
sgpm_compact_1100,bench_latency_max,16
sgpm_compact_1100,cell_area_um2,8361.31
sgpm_compact_1100,core_area_um2,34129.8
sgpm_compact_1100,die_area_um2,35768.4
sgpm_compact_1100,excepted_endpoints,212
sgpm_compact_1100,exceptions,12
sgpm_compact_1100,hold_slack_ns,0.009926
sgpm_compact_1100,max_delays_ns,0.909
sgpm_compact_1100,period_ns,0.909
sgpm_compact_1100,power_mw,83.6588
sgpm_compact_1100,setup_slack_ns,0.03183
sgpm_compact_1100,synth_cells,38677
sgpm_compact_1100,timed_endpoints,51407
sgpm_compact_1100,wire_length_um,441678
sgpm_deep,bench_ctu_cycles,13657
sgpm_deep,bench_latency_max,17
sgpm_deep,cell_area_um2,7765.16
sgpm_deep,core_area_um2,28699
sgpm_deep,die_area_um2,30203.2
sgpm_deep,excepted_endpoints,748
sgpm_deep,exceptions,12
sgpm_deep,hold_slack_ns,0.009608
sgpm_deep,max_delays_ns,1
sgpm_deep,period_ns,1
sgpm_deep,power_mw,43.6207
sgpm_deep,setup_slack_ns,0.028088
sgpm_deep,synth_cells,35734
sgpm_deep,timed_endpoints,49245
sgpm_deep,wire_length_um,322313
sgpm_eco,bench_ctu_cycles,8642
sgpm_eco,bench_latency_max,16
sgpm_eco,cell_area_um2,8176
sgpm_eco,core_area_um2,44226.2
sgpm_eco,die_area_um2,46088.7
sgpm_eco,excepted_endpoints,716
sgpm_eco,exceptions,12
sgpm_eco,hold_slack_ns,0.009047
sgpm_eco,max_delays_ns,1
sgpm_eco,period_ns,1
sgpm_eco,power_mw,77.4295
sgpm_eco,setup_slack_ns,0.033421
sgpm_eco,synth_cells,37818
sgpm_eco,timed_endpoints,52339
sgpm_eco,wire_length_um,426469
sgpm_lowpower,bench_ctu_cycles,8508
sgpm_lowpower,bench_latency_max,16
sgpm_lowpower,cell_area_um2,8236.42
sgpm_lowpower,cell_power_mw,14.7986
sgpm_lowpower,core_area_um2,34129.8
sgpm_lowpower,die_area_um2,35768.4
sgpm_lowpower,excepted_endpoints,724
sgpm_lowpower,exceptions,12
sgpm_lowpower,hold_slack_ns,0.010732
sgpm_lowpower,max_delays_ns,1
sgpm_lowpower,period_ns,1
sgpm_lowpower,power_mw,76.5049
sgpm_lowpower,setup_slack_ns,0.112745
sgpm_lowpower,synth_cells,38688
sgpm_lowpower,timed_endpoints,51435
sgpm_lowpower,wire_length_um,430756
sgpm_lowpower_1100,bench_ctu_cycles,8508
sgpm_lowpower_1100,bench_latency_max,16
sgpm_lowpower_1100,cell_area_um2,8236.42
sgpm_lowpower_1100,cell_power_mw,16.2454
sgpm_lowpower_1100,core_area_um2,34129.8
sgpm_lowpower_1100,die_area_um2,35768.4
sgpm_lowpower_1100,excepted_endpoints,212
sgpm_lowpower_1100,exceptions,12
sgpm_lowpower_1100,hold_slack_ns,0.010732
sgpm_lowpower_1100,max_delays_ns,0.909
sgpm_lowpower_1100,period_ns,0.909
sgpm_lowpower_1100,power_mw,81.1582
sgpm_lowpower_1100,setup_slack_ns,0.024127
sgpm_lowpower_1100,synth_cells,38688
sgpm_lowpower_1100,timed_endpoints,51435
sgpm_lowpower_1100,wire_length_um,430756
sgpm_r13,bench_ctu_cycles,8642
sgpm_r13,bench_latency_max,16
sgpm_r13,cell_area_um2,8192.41
sgpm_r13,core_area_um2,44226.2
sgpm_r13,die_area_um2,46088.7
sgpm_r13,excepted_endpoints,716
sgpm_r13,exceptions,12
sgpm_r13,hold_slack_ns,0.008978
sgpm_r13,max_delays_ns,1
sgpm_r13,period_ns,1
sgpm_r13,power_mw,77.4232
sgpm_r13,setup_slack_ns,0.033384
sgpm_r13,synth_cells,37953
sgpm_r13,timed_endpoints,52435
sgpm_r13,wire_length_um,431785
sgpm_r14,bench_ctu_cycles,8508
sgpm_r14,bench_latency_max,16
sgpm_r14,cell_area_um2,8291.94
sgpm_r14,core_area_um2,44226.2
sgpm_r14,die_area_um2,46088.7
sgpm_r14,excepted_endpoints,212
sgpm_r14,exceptions,12
sgpm_r14,hold_slack_ns,0.008779
sgpm_r14,max_delays_ns,0.909
sgpm_r14,period_ns,0.909
sgpm_r14,power_mw,83.0767
sgpm_r14,setup_slack_ns,0.034003
sgpm_r14,synth_cells,38696
sgpm_r14,timed_endpoints,51407
sgpm_r14,wire_length_um,434064
sgpm_r14_1000,bench_ctu_cycles,8508
sgpm_r14_1000,bench_latency_max,16
sgpm_r14_1000,cell_area_um2,8291.94
sgpm_r14_1000,core_area_um2,44226.2
sgpm_r14_1000,die_area_um2,46088.7
sgpm_r14_1000,excepted_endpoints,718
sgpm_r14_1000,exceptions,12
sgpm_r14_1000,hold_slack_ns,0.008779
sgpm_r14_1000,max_delays_ns,1
sgpm_r14_1000,period_ns,1
sgpm_r14_1000,power_mw,78.2512
sgpm_r14_1000,setup_slack_ns,0.110632
sgpm_r14_1000,synth_cells,38696
sgpm_r14_1000,timed_endpoints,51407
sgpm_r14_1000,wire_length_um,434064
sgpm_r15,bench_ctu_cycles,8642
sgpm_r15,bench_latency_max,16
sgpm_r15,cell_area_um2,8413.65
sgpm_r15,core_area_um2,44226.2
sgpm_r15,die_area_um2,46088.7
sgpm_r15,excepted_endpoints,212
sgpm_r15,exceptions,12
sgpm_r15,hold_slack_ns,0.009574
sgpm_r15,max_delays_ns,0.909
sgpm_r15,period_ns,0.909
sgpm_r15,power_mw,82.8724
sgpm_r15,setup_slack_ns,0.019809
sgpm_r15,synth_cells,39271
sgpm_r15,timed_endpoints,52599
sgpm_r15,wire_length_um,430179
sgpm_r15_1000,bench_ctu_cycles,8642
sgpm_r15_1000,bench_latency_max,16
sgpm_r15_1000,cell_area_um2,8413.65
sgpm_r15_1000,core_area_um2,44226.2
sgpm_r15_1000,die_area_um2,46088.7
sgpm_r15_1000,excepted_endpoints,716
sgpm_r15_1000,exceptions,12
sgpm_r15_1000,hold_slack_ns,0.009574
sgpm_r15_1000,max_delays_ns,1
sgpm_r15_1000,period_ns,1
sgpm_r15_1000,power_mw,78.061
sgpm_r15_1000,setup_slack_ns,0.110809
sgpm_r15_1000,synth_cells,39271
sgpm_r15_1000,timed_endpoints,52599
sgpm_r15_1000,wire_length_um,430179
