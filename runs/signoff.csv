name,figure,value
curve_intersector,bench_cycles_per_kleaf,2000
curve_intersector,bench_latency_cycles,25
curve_intersector,cell_area_um2,5961.43
curve_intersector,core_area_um2,168919
curve_intersector,die_area_um2,170738
curve_intersector,excepted_endpoints,288
curve_intersector,exceptions,18
curve_intersector,hold_slack_ns,0.002653
curve_intersector,max_delays_ns,0.909
curve_intersector,period_ns,0.909
curve_intersector,power_mw,337.536
curve_intersector,setup_slack_ns,0.006077
curve_intersector,synth_cells,23314
curve_intersector,timed_endpoints,51990
curve_intersector,wire_length_um,1.27632e+06
curve_intersector_eco,bench_cycles_per_kleaf,2000
curve_intersector_eco,bench_latency_cycles,25
curve_intersector_eco,cell_area_um2,6061.91
curve_intersector_eco,core_area_um2,168919
curve_intersector_eco,die_area_um2,170738
curve_intersector_eco,excepted_endpoints,288
curve_intersector_eco,exceptions,18
curve_intersector_eco,hold_slack_ns,0.003391
curve_intersector_eco,max_delays_ns,0.909
curve_intersector_eco,period_ns,0.909
curve_intersector_eco,power_mw,330.62
curve_intersector_eco,setup_slack_ns,0.002145
curve_intersector_eco,synth_cells,23627
curve_intersector_eco,timed_endpoints,52314
curve_intersector_eco,wire_length_um,1.28942e+06
curve_intersector_recovered,bench_cycles_per_kleaf,2000
curve_intersector_recovered,bench_latency_cycles,25
curve_intersector_recovered,cell_area_um2,5961.43
curve_intersector_recovered,core_area_um2,168919
curve_intersector_recovered,die_area_um2,170738
curve_intersector_recovered,excepted_endpoints,288
curve_intersector_recovered,exceptions,18
curve_intersector_recovered,hold_slack_ns,0.002653
curve_intersector_recovered,max_delays_ns,0.909
curve_intersector_recovered,period_ns,0.909
curve_intersector_recovered,power_mw,330.51
curve_intersector_recovered,setup_slack_ns,0.006026
curve_intersector_recovered,synth_cells,23314
curve_intersector_recovered,timed_endpoints,51990
curve_intersector_recovered,wire_length_um,1.27632e+06
triangle_tile,cell_area_um2,4267.26
triangle_tile,core_area_um2,6966.21
triangle_tile,die_area_um2,7151.32
triangle_tile,excepted_endpoints,0
triangle_tile,exceptions,2
triangle_tile,hold_slack_ns,0.005267
triangle_tile,period_ns,0.909
triangle_tile,power_mw,16.7947
triangle_tile,setup_slack_ns,0.027739
triangle_tile,synth_cells,27669
triangle_tile,timed_endpoints,14872
triangle_tile,wire_length_um,137286
triangle_tile_recovered,cell_area_um2,4267.26
triangle_tile_recovered,core_area_um2,6966.21
triangle_tile_recovered,die_area_um2,7151.32
triangle_tile_recovered,excepted_endpoints,0
triangle_tile_recovered,exceptions,2
triangle_tile_recovered,hold_slack_ns,0.005267
triangle_tile_recovered,period_ns,0.909
triangle_tile_recovered,power_mw,16.3766
triangle_tile_recovered,setup_slack_ns,0.009928
triangle_tile_recovered,synth_cells,27669
triangle_tile_recovered,timed_endpoints,14872
triangle_tile_recovered,wire_length_um,137286
