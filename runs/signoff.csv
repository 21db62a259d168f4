name,figure,value
wre_chip,bench_primitives_per_us,12.5
wre_chip,bench_walk_cycles_per_node,2
wre_chip,cell_area_um2,691932
wre_chip,core_area_um2,4.06172e+06
wre_chip,die_area_um2,7.70005e+06
wre_chip,excepted_endpoints,2866
wre_chip,exceptions,31
wre_chip,hold_slack_ns,0.047051
wre_chip,max_delays_ns,8
wre_chip,multicycles,0
wre_chip,period_ns,8.6806
wre_chip,setup_slack_ns,0.002903
wre_chip,synth_cells,25429
wre_chip,timed_endpoints,31521
wre_chip,wire_length_um,2.60811e+06
wre_chip_eco1,bench_primitives_per_us,12.5
wre_chip_eco1,bench_walk_cycles_per_node,2
wre_chip_eco1,cell_area_um2,705745
wre_chip_eco1,core_area_um2,4.06172e+06
wre_chip_eco1,die_area_um2,7.70005e+06
wre_chip_eco1,excepted_endpoints,2974
wre_chip_eco1,exceptions,31
wre_chip_eco1,hold_slack_ns,0.055089
wre_chip_eco1,max_delays_ns,8
wre_chip_eco1,multicycles,0
wre_chip_eco1,period_ns,8.6806
wre_chip_eco1,setup_slack_ns,0.002959
wre_chip_eco1,synth_cells,26213
wre_chip_eco1,timed_endpoints,31750
wre_chip_eco1,wire_length_um,2.86042e+06
