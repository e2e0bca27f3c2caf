name,figure,value
mlsd_tile,cell_area_um2,4391.42
mlsd_tile,core_area_um2,6681.26
mlsd_tile,die_area_um2,7060.56
mlsd_tile,excepted_endpoints,0
mlsd_tile,exceptions,2
mlsd_tile,hold_slack_ns,0.013952
mlsd_tile,period_ns,1
mlsd_tile,power_mw,11.3412
mlsd_tile,setup_slack_ns,0.04002
mlsd_tile,synth_cells,23565
mlsd_tile,timed_endpoints,19372
mlsd_tile,wire_length_um,141971
mlsd_tile_g11,cell_area_um2,4257.91
mlsd_tile_g11,core_area_um2,6681.26
mlsd_tile_g11,die_area_um2,7060.56
mlsd_tile_g11,excepted_endpoints,0
mlsd_tile_g11,exceptions,2
mlsd_tile_g11,hold_slack_ns,0.012739
mlsd_tile_g11,period_ns,0.909
mlsd_tile_g11,power_mw,12.388
mlsd_tile_g11,setup_slack_ns,0.018464
mlsd_tile_g11,synth_cells,24825
mlsd_tile_g11,timed_endpoints,19372
mlsd_tile_g11,wire_length_um,147279
mlsd_tile_h130,cell_area_um2,4144.86
mlsd_tile_h130,core_area_um2,6682.42
mlsd_tile_h130,die_area_um2,7083.77
mlsd_tile_h130,excepted_endpoints,0
mlsd_tile_h130,exceptions,2
mlsd_tile_h130,hold_slack_ns,0.010894
mlsd_tile_h130,period_ns,1
mlsd_tile_h130,power_mw,10.6259
mlsd_tile_h130,setup_slack_ns,0.03273
mlsd_tile_h130,synth_cells,23565
mlsd_tile_h130,timed_endpoints,19372
mlsd_tile_h130,wire_length_um,138416
mlsd_tile_r12,cell_area_um2,4153.01
mlsd_tile_r12,core_area_um2,6681.26
mlsd_tile_r12,die_area_um2,7060.56
mlsd_tile_r12,excepted_endpoints,0
mlsd_tile_r12,exceptions,2
mlsd_tile_r12,hold_slack_ns,0.011984
mlsd_tile_r12,period_ns,1
mlsd_tile_r12,power_mw,10.7567
mlsd_tile_r12,setup_slack_ns,0.034766
mlsd_tile_r12,synth_cells,23565
mlsd_tile_r12,timed_endpoints,19372
mlsd_tile_r12,wire_length_um,142979
mlsd_tile_r21,cell_area_um2,4193.12
mlsd_tile_r21,core_area_um2,6681.26
mlsd_tile_r21,die_area_um2,7060.56
mlsd_tile_r21,excepted_endpoints,0
mlsd_tile_r21,exceptions,2
mlsd_tile_r21,hold_slack_ns,0.010674
mlsd_tile_r21,period_ns,0.909
mlsd_tile_r21,power_mw,8.17831
mlsd_tile_r21,setup_slack_ns,0.028823
mlsd_tile_r21,synth_cells,23890
mlsd_tile_r21,timed_endpoints,19382
mlsd_tile_r21,wire_length_um,146144
mlsd_top,bench_steady_end_ns,4236
mlsd_top,bench_steady_start_ns,3212
mlsd_top,bench_symbols_per_cycle,6
mlsd_top,cell_area_um2,3195.22
mlsd_top,core_area_um2,90132
mlsd_top,die_area_um2,90132
mlsd_top,excepted_endpoints,176
mlsd_top,exceptions,8
mlsd_top,hold_slack_ns,0.00521
mlsd_top,max_delays_ns,1
mlsd_top,period_ns,1
mlsd_top,power_mw,213.549
mlsd_top,setup_slack_ns,0.036366
mlsd_top,synth_cells,15669
mlsd_top,timed_endpoints,24060
mlsd_top,wire_length_um,265187
mlsd_top_eco,bench_steady_end_ns,4236
mlsd_top_eco,bench_steady_start_ns,3212
mlsd_top_eco,bench_symbols_per_cycle,6
mlsd_top_eco,cell_area_um2,3196.62
mlsd_top_eco,core_area_um2,90132
mlsd_top_eco,die_area_um2,90132
mlsd_top_eco,excepted_endpoints,176
mlsd_top_eco,exceptions,8
mlsd_top_eco,hold_slack_ns,0.005208
mlsd_top_eco,max_delays_ns,1
mlsd_top_eco,period_ns,1
mlsd_top_eco,power_mw,213.551
mlsd_top_eco,setup_slack_ns,0.036343
mlsd_top_eco,synth_cells,15270
mlsd_top_eco,timed_endpoints,24060
mlsd_top_eco,wire_length_um,265241
mlsd_top_g11,bench_steady_end_ns,4236
mlsd_top_g11,bench_steady_start_ns,3212
mlsd_top_g11,bench_symbols_per_cycle,6
mlsd_top_g11,cell_area_um2,3051.08
mlsd_top_g11,core_area_um2,90132
mlsd_top_g11,die_area_um2,90132
mlsd_top_g11,excepted_endpoints,176
mlsd_top_g11,exceptions,8
mlsd_top_g11,hold_slack_ns,0.007345
mlsd_top_g11,max_delays_ns,0.909
mlsd_top_g11,period_ns,0.909
mlsd_top_g11,power_mw,233.185
mlsd_top_g11,setup_slack_ns,0.07056
mlsd_top_g11,synth_cells,15170
mlsd_top_g11,timed_endpoints,24060
mlsd_top_g11,wire_length_um,252154
mlsd_top_h130,bench_steady_end_ns,4236
mlsd_top_h130,bench_steady_start_ns,3212
mlsd_top_h130,bench_symbols_per_cycle,6
mlsd_top_h130,cell_area_um2,3273.01
mlsd_top_h130,core_area_um2,91961.2
mlsd_top_h130,die_area_um2,91961.2
mlsd_top_h130,excepted_endpoints,176
mlsd_top_h130,exceptions,8
mlsd_top_h130,hold_slack_ns,0.006001
mlsd_top_h130,max_delays_ns,1
mlsd_top_h130,period_ns,1
mlsd_top_h130,power_mw,207.515
mlsd_top_h130,setup_slack_ns,0.112703
mlsd_top_h130,synth_cells,15249
mlsd_top_h130,timed_endpoints,24060
mlsd_top_h130,wire_length_um,233484
mlsd_top_r12,bench_steady_end_ns,4236
mlsd_top_r12,bench_steady_start_ns,3212
mlsd_top_r12,bench_symbols_per_cycle,6
mlsd_top_r12,cell_area_um2,3222.08
mlsd_top_r12,core_area_um2,90132
mlsd_top_r12,die_area_um2,90132
mlsd_top_r12,excepted_endpoints,176
mlsd_top_r12,exceptions,8
mlsd_top_r12,hold_slack_ns,0.005208
mlsd_top_r12,max_delays_ns,1
mlsd_top_r12,period_ns,1
mlsd_top_r12,power_mw,208.875
mlsd_top_r12,setup_slack_ns,0.017751
mlsd_top_r12,synth_cells,15270
mlsd_top_r12,timed_endpoints,24060
mlsd_top_r12,wire_length_um,265382
mlsd_top_r13,bench_steady_end_ns,4236
mlsd_top_r13,bench_steady_start_ns,3212
mlsd_top_r13,bench_symbols_per_cycle,6
mlsd_top_r13,cell_area_um2,3222.08
mlsd_top_r13,core_area_um2,90132
mlsd_top_r13,die_area_um2,90132
mlsd_top_r13,excepted_endpoints,176
mlsd_top_r13,exceptions,8
mlsd_top_r13,hold_slack_ns,0.0052
mlsd_top_r13,max_delays_ns,1
mlsd_top_r13,period_ns,1
mlsd_top_r13,power_mw,208.875
mlsd_top_r13,setup_slack_ns,0.017751
mlsd_top_r13,synth_cells,15249
mlsd_top_r13,timed_endpoints,24060
mlsd_top_r13,wire_length_um,265403
mlsd_top_r14,bench_steady_end_ns,4236
mlsd_top_r14,bench_steady_start_ns,3212
mlsd_top_r14,bench_symbols_per_cycle,6
mlsd_top_r14,cell_area_um2,3222.87
mlsd_top_r14,core_area_um2,90132
mlsd_top_r14,die_area_um2,90132
mlsd_top_r14,excepted_endpoints,176
mlsd_top_r14,exceptions,8
mlsd_top_r14,hold_slack_ns,0.005202
mlsd_top_r14,max_delays_ns,1
mlsd_top_r14,period_ns,1
mlsd_top_r14,power_mw,208.876
mlsd_top_r14,setup_slack_ns,0.017751
mlsd_top_r14,synth_cells,15280
mlsd_top_r14,timed_endpoints,24060
mlsd_top_r14,wire_length_um,265420
mlsd_top_r21,bench_steady_end_ns,4236
mlsd_top_r21,bench_steady_start_ns,3212
mlsd_top_r21,bench_symbols_per_cycle,6
mlsd_top_r21,cell_area_um2,3051.08
mlsd_top_r21,core_area_um2,90132
mlsd_top_r21,die_area_um2,90132
mlsd_top_r21,excepted_endpoints,176
mlsd_top_r21,exceptions,8
mlsd_top_r21,hold_slack_ns,0.007345
mlsd_top_r21,max_delays_ns,0.909
mlsd_top_r21,period_ns,0.909
mlsd_top_r21,power_mw,199.507
mlsd_top_r21,setup_slack_ns,0.07056
mlsd_top_r21,synth_cells,15170
mlsd_top_r21,timed_endpoints,24060
mlsd_top_r21,wire_length_um,252154
mlsd_top_r22,bench_steady_end_ns,4236
mlsd_top_r22,bench_steady_start_ns,3212
mlsd_top_r22,bench_symbols_per_cycle,6
mlsd_top_r22,cell_area_um2,3051.87
mlsd_top_r22,core_area_um2,90132
mlsd_top_r22,die_area_um2,90132
mlsd_top_r22,excepted_endpoints,176
mlsd_top_r22,exceptions,8
mlsd_top_r22,hold_slack_ns,0.007345
mlsd_top_r22,max_delays_ns,0.909
mlsd_top_r22,period_ns,0.909
mlsd_top_r22,power_mw,199.508
mlsd_top_r22,setup_slack_ns,0.070317
mlsd_top_r22,synth_cells,15566
mlsd_top_r22,timed_endpoints,24060
mlsd_top_r22,wire_length_um,252181
mlsd_top_r31,bench_steady_end_ns,4236
mlsd_top_r31,bench_steady_start_ns,3212
mlsd_top_r31,bench_symbols_per_cycle,6
mlsd_top_r31,cell_area_um2,3273.79
mlsd_top_r31,core_area_um2,91961.2
mlsd_top_r31,die_area_um2,91961.2
mlsd_top_r31,excepted_endpoints,176
mlsd_top_r31,exceptions,8
mlsd_top_r31,hold_slack_ns,0.006001
mlsd_top_r31,max_delays_ns,1
mlsd_top_r31,period_ns,1
mlsd_top_r31,power_mw,207.516
mlsd_top_r31,setup_slack_ns,0.112703
mlsd_top_r31,synth_cells,15280
mlsd_top_r31,timed_endpoints,24060
mlsd_top_r31,wire_length_um,233519
