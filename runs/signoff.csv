name,figure,value
ptr_tile,bench_angle_loop_cycles,12
ptr_tile,bench_symbols_per_cycle,16
ptr_tile,cell_area_um2,2716.62
ptr_tile,core_area_um2,4213.04
ptr_tile,die_area_um2,4495.97
ptr_tile,excepted_endpoints,0
ptr_tile,exceptions,2
ptr_tile,hold_slack_ns,0.010456
ptr_tile,period_ns,0.941
ptr_tile,power_mw,9.86291
ptr_tile,setup_slack_ns,0.023764
ptr_tile,synth_cells,18214
ptr_tile,timed_endpoints,7618
ptr_tile,wire_length_um,80003.9
ptr_tile_1125,bench_angle_loop_cycles,12
ptr_tile_1125,bench_symbols_per_cycle,16
ptr_tile_1125,cell_area_um2,2823.04
ptr_tile_1125,core_area_um2,4213.04
ptr_tile_1125,die_area_um2,4495.97
ptr_tile_1125,excepted_endpoints,0
ptr_tile_1125,exceptions,2
ptr_tile_1125,hold_slack_ns,0.008162
ptr_tile_1125,period_ns,0.889
ptr_tile_1125,power_mw,10.7452
ptr_tile_1125,setup_slack_ns,0.01853
ptr_tile_1125,synth_cells,19085
ptr_tile_1125,timed_endpoints,7618
ptr_tile_1125,wire_length_um,82623.1
ptr_tile_1125_eco,bench_angle_loop_cycles,12
ptr_tile_1125_eco,bench_symbols_per_cycle,16
ptr_tile_1125_eco,cell_area_um2,2865.92
ptr_tile_1125_eco,core_area_um2,4213.04
ptr_tile_1125_eco,die_area_um2,4495.97
ptr_tile_1125_eco,excepted_endpoints,0
ptr_tile_1125_eco,exceptions,2
ptr_tile_1125_eco,hold_slack_ns,0.006869
ptr_tile_1125_eco,period_ns,0.889
ptr_tile_1125_eco,power_mw,10.8698
ptr_tile_1125_eco,setup_slack_ns,0.022585
ptr_tile_1125_eco,synth_cells,19085
ptr_tile_1125_eco,timed_endpoints,7618
ptr_tile_1125_eco,wire_length_um,83677.4
ptr_tile_1125_meco,bench_angle_loop_cycles,12
ptr_tile_1125_meco,bench_symbols_per_cycle,16
ptr_tile_1125_meco,cell_area_um2,2865.92
ptr_tile_1125_meco,core_area_um2,4213.04
ptr_tile_1125_meco,die_area_um2,4495.97
ptr_tile_1125_meco,excepted_endpoints,0
ptr_tile_1125_meco,exceptions,2
ptr_tile_1125_meco,hold_slack_ns,0.006869
ptr_tile_1125_meco,period_ns,0.889
ptr_tile_1125_meco,power_mw,10.8705
ptr_tile_1125_meco,setup_slack_ns,0.022585
ptr_tile_1125_meco,synth_cells,19267
ptr_tile_1125_meco,timed_endpoints,7618
ptr_tile_1125_meco,wire_length_um,84243.1
ptr_tile_1125_patched,bench_angle_loop_cycles,12
ptr_tile_1125_patched,bench_symbols_per_cycle,16
ptr_tile_1125_patched,cell_area_um2,2837.68
ptr_tile_1125_patched,core_area_um2,4213.04
ptr_tile_1125_patched,die_area_um2,4495.97
ptr_tile_1125_patched,excepted_endpoints,0
ptr_tile_1125_patched,exceptions,2
ptr_tile_1125_patched,hold_slack_ns,0.009388
ptr_tile_1125_patched,period_ns,0.889
ptr_tile_1125_patched,power_mw,10.8018
ptr_tile_1125_patched,setup_slack_ns,0.017861
ptr_tile_1125_patched,synth_cells,19264
ptr_tile_1125_patched,timed_endpoints,7618
ptr_tile_1125_patched,wire_length_um,80834.1
ptr_tile_1125_patched_eco,bench_angle_loop_cycles,12
ptr_tile_1125_patched_eco,bench_symbols_per_cycle,16
ptr_tile_1125_patched_eco,cell_area_um2,2871.33
ptr_tile_1125_patched_eco,core_area_um2,4213.04
ptr_tile_1125_patched_eco,die_area_um2,4495.97
ptr_tile_1125_patched_eco,excepted_endpoints,0
ptr_tile_1125_patched_eco,exceptions,2
ptr_tile_1125_patched_eco,hold_slack_ns,0.006225
ptr_tile_1125_patched_eco,period_ns,0.889
ptr_tile_1125_patched_eco,power_mw,10.8775
ptr_tile_1125_patched_eco,setup_slack_ns,0.025509
ptr_tile_1125_patched_eco,synth_cells,19264
ptr_tile_1125_patched_eco,timed_endpoints,7618
ptr_tile_1125_patched_eco,wire_length_um,81487
ptr_tile_eco,bench_angle_loop_cycles,12
ptr_tile_eco,bench_symbols_per_cycle,16
ptr_tile_eco,cell_area_um2,2759.79
ptr_tile_eco,core_area_um2,4213.04
ptr_tile_eco,die_area_um2,4495.97
ptr_tile_eco,excepted_endpoints,0
ptr_tile_eco,exceptions,2
ptr_tile_eco,hold_slack_ns,0.006671
ptr_tile_eco,period_ns,0.941
ptr_tile_eco,power_mw,9.99707
ptr_tile_eco,setup_slack_ns,0.027129
ptr_tile_eco,synth_cells,18214
ptr_tile_eco,timed_endpoints,7618
ptr_tile_eco,wire_length_um,81010.9
ptr_tile_meco,bench_angle_loop_cycles,12
ptr_tile_meco,bench_symbols_per_cycle,16
ptr_tile_meco,cell_area_um2,2759.79
ptr_tile_meco,core_area_um2,4213.04
ptr_tile_meco,die_area_um2,4495.97
ptr_tile_meco,excepted_endpoints,0
ptr_tile_meco,exceptions,2
ptr_tile_meco,hold_slack_ns,0.006754
ptr_tile_meco,period_ns,0.941
ptr_tile_meco,power_mw,9.99825
ptr_tile_meco,setup_slack_ns,0.027129
ptr_tile_meco,synth_cells,18071
ptr_tile_meco,timed_endpoints,7618
ptr_tile_meco,wire_length_um,81746.6
ptr_tile_patched,bench_angle_loop_cycles,12
ptr_tile_patched,bench_symbols_per_cycle,16
ptr_tile_patched,cell_area_um2,2771.22
ptr_tile_patched,core_area_um2,4213.04
ptr_tile_patched,die_area_um2,4495.97
ptr_tile_patched,excepted_endpoints,0
ptr_tile_patched,exceptions,2
ptr_tile_patched,hold_slack_ns,0.009223
ptr_tile_patched,period_ns,0.941
ptr_tile_patched,power_mw,9.89946
ptr_tile_patched,setup_slack_ns,0.026722
ptr_tile_patched,synth_cells,18789
ptr_tile_patched,timed_endpoints,7618
ptr_tile_patched,wire_length_um,80941
ptr_tile_patched_eco,bench_angle_loop_cycles,12
ptr_tile_patched_eco,bench_symbols_per_cycle,16
ptr_tile_patched_eco,cell_area_um2,2806.82
ptr_tile_patched_eco,core_area_um2,4213.04
ptr_tile_patched_eco,die_area_um2,4495.97
ptr_tile_patched_eco,excepted_endpoints,0
ptr_tile_patched_eco,exceptions,2
ptr_tile_patched_eco,hold_slack_ns,0.006383
ptr_tile_patched_eco,period_ns,0.941
ptr_tile_patched_eco,power_mw,10.0252
ptr_tile_patched_eco,setup_slack_ns,0.030208
ptr_tile_patched_eco,synth_cells,18789
ptr_tile_patched_eco,timed_endpoints,7618
ptr_tile_patched_eco,wire_length_um,81828.2
ptr_top,bench_angle_loop_cycles,12
ptr_top,bench_symbols_per_cycle,16
ptr_top,cell_area_um2,2559.42
ptr_top,core_area_um2,75651.6
ptr_top,die_area_um2,76913.3
ptr_top,excepted_endpoints,0
ptr_top,exceptions,2
ptr_top,hold_slack_ns,0.002289
ptr_top,period_ns,0.941
ptr_top,power_mw,182.035
ptr_top,setup_slack_ns,0.012678
ptr_top,synth_cells,10232
ptr_top,timed_endpoints,21102
ptr_top,wire_length_um,449978
ptr_top_1125,bench_angle_loop_cycles,12
ptr_top_1125,bench_symbols_per_cycle,16
ptr_top_1125,cell_area_um2,2604.13
ptr_top_1125,core_area_um2,75651.6
ptr_top_1125,die_area_um2,76913.3
ptr_top_1125,excepted_endpoints,0
ptr_top_1125,exceptions,2
ptr_top_1125,hold_slack_ns,0.002434
ptr_top_1125,period_ns,0.889
ptr_top_1125,power_mw,195.179
ptr_top_1125,setup_slack_ns,0.004008
ptr_top_1125,synth_cells,10271
ptr_top_1125,timed_endpoints,21102
ptr_top_1125,wire_length_um,442133
ptr_top_1125_eco,bench_angle_loop_cycles,12
ptr_top_1125_eco,bench_symbols_per_cycle,16
ptr_top_1125_eco,cell_area_um2,2635.57
ptr_top_1125_eco,core_area_um2,75651.6
ptr_top_1125_eco,die_area_um2,76913.3
ptr_top_1125_eco,excepted_endpoints,0
ptr_top_1125_eco,exceptions,2
ptr_top_1125_eco,hold_slack_ns,0.006012
ptr_top_1125_eco,period_ns,0.889
ptr_top_1125_eco,power_mw,196.242
ptr_top_1125_eco,setup_slack_ns,0.009679
ptr_top_1125_eco,synth_cells,10271
ptr_top_1125_eco,timed_endpoints,21102
ptr_top_1125_eco,wire_length_um,442555
ptr_top_1125_meco,bench_angle_loop_cycles,12
ptr_top_1125_meco,bench_symbols_per_cycle,16
ptr_top_1125_meco,cell_area_um2,2635.57
ptr_top_1125_meco,core_area_um2,75651.6
ptr_top_1125_meco,die_area_um2,76913.3
ptr_top_1125_meco,excepted_endpoints,0
ptr_top_1125_meco,exceptions,2
ptr_top_1125_meco,hold_slack_ns,0.006012
ptr_top_1125_meco,period_ns,0.889
ptr_top_1125_meco,power_mw,196.248
ptr_top_1125_meco,setup_slack_ns,0.009679
ptr_top_1125_meco,synth_cells,10271
ptr_top_1125_meco,timed_endpoints,21102
ptr_top_1125_meco,wire_length_um,442555
ptr_top_1125_patched_eco,bench_angle_loop_cycles,12
ptr_top_1125_patched_eco,bench_symbols_per_cycle,16
ptr_top_1125_patched_eco,cell_area_um2,2634.88
ptr_top_1125_patched_eco,core_area_um2,75651.6
ptr_top_1125_patched_eco,die_area_um2,76913.3
ptr_top_1125_patched_eco,excepted_endpoints,0
ptr_top_1125_patched_eco,exceptions,2
ptr_top_1125_patched_eco,hold_slack_ns,0.002985
ptr_top_1125_patched_eco,period_ns,0.889
ptr_top_1125_patched_eco,power_mw,196.225
ptr_top_1125_patched_eco,setup_slack_ns,0.007681
ptr_top_1125_patched_eco,synth_cells,10271
ptr_top_1125_patched_eco,timed_endpoints,21102
ptr_top_1125_patched_eco,wire_length_um,442547
ptr_top_eco,bench_angle_loop_cycles,12
ptr_top_eco,bench_symbols_per_cycle,16
ptr_top_eco,cell_area_um2,2587.89
ptr_top_eco,core_area_um2,75651.6
ptr_top_eco,die_area_um2,76913.3
ptr_top_eco,excepted_endpoints,0
ptr_top_eco,exceptions,2
ptr_top_eco,hold_slack_ns,0.002783
ptr_top_eco,period_ns,0.941
ptr_top_eco,power_mw,183.159
ptr_top_eco,setup_slack_ns,0.022714
ptr_top_eco,synth_cells,10232
ptr_top_eco,timed_endpoints,21102
ptr_top_eco,wire_length_um,450278
ptr_top_meco,bench_angle_loop_cycles,12
ptr_top_meco,bench_symbols_per_cycle,16
ptr_top_meco,cell_area_um2,2587.89
ptr_top_meco,core_area_um2,75651.6
ptr_top_meco,die_area_um2,76913.3
ptr_top_meco,excepted_endpoints,0
ptr_top_meco,exceptions,2
ptr_top_meco,hold_slack_ns,0.002783
ptr_top_meco,period_ns,0.941
ptr_top_meco,power_mw,183.168
ptr_top_meco,setup_slack_ns,0.022714
ptr_top_meco,synth_cells,10232
ptr_top_meco,timed_endpoints,21102
ptr_top_meco,wire_length_um,450278
ptr_top_patched_eco,bench_angle_loop_cycles,12
ptr_top_patched_eco,bench_symbols_per_cycle,16
ptr_top_patched_eco,cell_area_um2,2590.14
ptr_top_patched_eco,core_area_um2,75651.6
ptr_top_patched_eco,die_area_um2,76913.3
ptr_top_patched_eco,excepted_endpoints,0
ptr_top_patched_eco,exceptions,2
ptr_top_patched_eco,hold_slack_ns,0.002439
ptr_top_patched_eco,period_ns,0.941
ptr_top_patched_eco,power_mw,183.496
ptr_top_patched_eco,setup_slack_ns,0.021994
ptr_top_patched_eco,synth_cells,10232
ptr_top_patched_eco,timed_endpoints,21102
ptr_top_patched_eco,wire_length_um,450288
