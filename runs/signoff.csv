name,figure,value
correlator,bench_latency_cycles,12
correlator,bench_lcts_per_bx,8
correlator,cell_area_um2,160167
correlator,core_area_um2,3.03657e+06
correlator,die_area_um2,3.03657e+06
correlator,excepted_endpoints,324
correlator,exceptions,8
correlator,hold_slack_ns,0.061686
correlator,max_delays_ns,62.475
correlator,period_ns,12.475
correlator,power_mw,84.7242
correlator,setup_slack_ns,1.54554
correlator,synth_cells,4627
correlator,timed_endpoints,13180
correlator,wire_length_um,1.33876e+06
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
