name,figure,value
wre_chip,bench_primitives_per_us,12.5
wre_chip,bench_walk_cycles_per_node,2
wre_chip,cell_area_um2,722775
wre_chip,core_area_um2,4.06172e+06
wre_chip,die_area_um2,7.70005e+06
wre_chip,excepted_endpoints,3138
wre_chip,exceptions,31
wre_chip,hold_slack_ns,0.070366
wre_chip,max_delays_ns,8
wre_chip,multicycles,0
wre_chip,period_ns,8.6806
wre_chip,setup_slack_ns,0.0817
wre_chip,synth_cells,27285
wre_chip,timed_endpoints,32137
wre_chip,wire_length_um,2.7131e+06
