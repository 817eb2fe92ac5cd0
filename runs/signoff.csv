name,figure,value
triangle_tile,cell_area_um2,4422.96
triangle_tile,core_area_um2,6966.21
triangle_tile,die_area_um2,7151.32
triangle_tile,excepted_endpoints,0
triangle_tile,exceptions,2
triangle_tile,hold_slack_ns,0.006933
triangle_tile,period_ns,0.909
triangle_tile,power_mw,18.8493
triangle_tile,setup_slack_ns,0.026685
triangle_tile,synth_cells,27669
triangle_tile,timed_endpoints,14872
triangle_tile,wire_length_um,238594
