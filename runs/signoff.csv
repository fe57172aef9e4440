name,figure,value
ptr_tile,bench_angle_loop_cycles,12
ptr_tile,bench_symbols_per_cycle,16
ptr_tile,cell_area_um2,2692.5
ptr_tile,core_area_um2,4213.04
ptr_tile,die_area_um2,4495.97
ptr_tile,excepted_endpoints,0
ptr_tile,exceptions,2
ptr_tile,hold_slack_ns,0.009744
ptr_tile,period_ns,0.941
ptr_tile,power_mw,9.87939
ptr_tile,setup_slack_ns,0.030081
ptr_tile,synth_cells,18214
ptr_tile,timed_endpoints,7618
ptr_tile,wire_length_um,79927.8
ptr_tile_eco,bench_angle_loop_cycles,12
ptr_tile_eco,bench_symbols_per_cycle,16
ptr_tile_eco,cell_area_um2,2753.72
ptr_tile_eco,core_area_um2,4213.04
ptr_tile_eco,die_area_um2,4495.97
ptr_tile_eco,excepted_endpoints,0
ptr_tile_eco,exceptions,2
ptr_tile_eco,hold_slack_ns,0.006594
ptr_tile_eco,period_ns,0.941
ptr_tile_eco,power_mw,10.0511
ptr_tile_eco,setup_slack_ns,0.030404
ptr_tile_eco,synth_cells,18214
ptr_tile_eco,timed_endpoints,7618
ptr_tile_eco,wire_length_um,81170.3
ptr_top,bench_angle_loop_cycles,12
ptr_top,bench_symbols_per_cycle,16
ptr_top,cell_area_um2,2524.56
ptr_top,core_area_um2,75651.6
ptr_top,die_area_um2,76913.3
ptr_top,excepted_endpoints,0
ptr_top,exceptions,2
ptr_top,hold_slack_ns,0.00567
ptr_top,period_ns,0.941
ptr_top,power_mw,181.683
ptr_top,setup_slack_ns,0.057141
ptr_top,synth_cells,10227
ptr_top,timed_endpoints,21102
ptr_top,wire_length_um,446774
ptr_top_eco,bench_angle_loop_cycles,12
ptr_top_eco,bench_symbols_per_cycle,16
ptr_top_eco,cell_area_um2,2789.59
ptr_top_eco,core_area_um2,75651.6
ptr_top_eco,die_area_um2,76913.3
ptr_top_eco,excepted_endpoints,0
ptr_top_eco,exceptions,2
ptr_top_eco,hold_slack_ns,0.013295
ptr_top_eco,period_ns,0.941
ptr_top_eco,power_mw,183.677
ptr_top_eco,setup_slack_ns,0.056778
ptr_top_eco,synth_cells,10227
ptr_top_eco,timed_endpoints,21102
ptr_top_eco,wire_length_um,451260
