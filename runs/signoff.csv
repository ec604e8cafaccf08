name,figure,value
matcher,cell_area_um2,104445
matcher,core_area_um2,205017
matcher,die_area_um2,215096
matcher,excepted_endpoints,0
matcher,exceptions,4
matcher,hold_slack_ns,0.050054
matcher,period_ns,12.475
matcher,power_mw,9.19809
matcher,setup_slack_ns,1.41328
matcher,synth_cells,9646
matcher,timed_endpoints,6534
matcher,wire_length_um,416666
