name,figure,value
correlator,bench_latency_cycles,12
correlator,bench_lcts_per_bx,8
correlator,cell_area_um2,165062
correlator,core_area_um2,3.02122e+06
correlator,die_area_um2,3.03657e+06
correlator,excepted_endpoints,324
correlator,exceptions,8
correlator,hold_slack_ns,0.083922
correlator,max_delays_ns,62.475
correlator,period_ns,12.475
correlator,power_mw,84.5594
correlator,setup_slack_ns,1.02366
correlator,synth_cells,4583
correlator,timed_endpoints,13184
correlator,wire_length_um,1.43736e+06
correlator_mask,bench_latency_cycles,12
correlator_mask,bench_lcts_per_bx,8
correlator_mask,bench_masked_latency_cycles,12
correlator_mask,bench_masked_lcts_per_bx,6
correlator_mask,cell_area_um2,165756
correlator_mask,core_area_um2,3.02122e+06
correlator_mask,die_area_um2,3.03657e+06
correlator_mask,excepted_endpoints,324
correlator_mask,exceptions,8
correlator_mask,hold_slack_ns,0.084139
correlator_mask,max_delays_ns,62.475
correlator_mask,period_ns,12.475
correlator_mask,power_mw,84.5655
correlator_mask,setup_slack_ns,1.02144
correlator_mask,synth_cells,4655
correlator_mask,timed_endpoints,13200
correlator_mask,wire_length_um,1.45007e+06
matcher,cell_area_um2,105340
matcher,core_area_um2,205017
matcher,die_area_um2,215096
matcher,excepted_endpoints,0
matcher,exceptions,4
matcher,hold_slack_ns,0.049588
matcher,period_ns,12.475
matcher,power_mw,9.31043
matcher,setup_slack_ns,1.54075
matcher,synth_cells,9646
matcher,timed_endpoints,6534
matcher,wire_length_um,416380
