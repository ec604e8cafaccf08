name,figure,value
matcher,cell_area_um2,106511
matcher,core_area_um2,205017
matcher,die_area_um2,215096
matcher,excepted_endpoints,0
matcher,exceptions,4
matcher,hold_slack_ns,0.047412
matcher,period_ns,12.475
matcher,power_mw,10.0329
matcher,setup_slack_ns,0.764538
matcher,synth_cells,9646
matcher,timed_endpoints,6534
matcher,wire_length_um,418341
