name,figure,value
wre_chip,cell_area_um2,691880
wre_chip,core_area_um2,4.06172e+06
wre_chip,die_area_um2,7.70005e+06
wre_chip,hold_slack_ns,-2.0678
wre_chip,period_ns,8.6806
wre_chip,setup_slack_ns,-20.521
wre_chip,synth_cells,25429
