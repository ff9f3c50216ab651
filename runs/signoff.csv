name,figure,value
edh_slice,bench_drain_cycles,2048
edh_slice,bench_events_per_kcycle,1000
edh_slice,bench_extract_cycles,2086
edh_slice,cell_area_um2,258316
edh_slice,core_area_um2,1.04817e+06
edh_slice,die_area_um2,1.05108e+06
edh_slice,excepted_endpoints,248
edh_slice,exceptions,8
edh_slice,hold_slack_ns,0.071503
edh_slice,max_delays_ns,18
edh_slice,period_ns,8
edh_slice,power_mw,40.0572
edh_slice,setup_slack_ns,0.295404
edh_slice,synth_cells,10408
edh_slice,timed_endpoints,10674
edh_slice,wire_length_um,703520
edh_slice_bins6,bench_events_per_kcycle,670.4
edh_slice_bins6,cell_area_um2,219121
edh_slice_bins6,core_area_um2,828874
edh_slice_bins6,die_area_um2,831485
edh_slice_bins6,excepted_endpoints,252
edh_slice_bins6,exceptions,8
edh_slice_bins6,hold_slack_ns,0.040559
edh_slice_bins6,max_delays_ns,18
edh_slice_bins6,period_ns,8
edh_slice_bins6,power_mw,17.0185
edh_slice_bins6,setup_slack_ns,0.283382
edh_slice_bins6,synth_cells,7287
edh_slice_bins6,timed_endpoints,9644
edh_slice_bins6,wire_length_um,519754
edh_slice_power,bench_events_per_kcycle,670.4
edh_slice_power,cell_area_um2,253392
edh_slice_power,core_area_um2,1.04817e+06
edh_slice_power,die_area_um2,1.05108e+06
edh_slice_power,excepted_endpoints,252
edh_slice_power,exceptions,8
edh_slice_power,hold_slack_ns,0.077254
edh_slice_power,max_delays_ns,18
edh_slice_power,period_ns,8
edh_slice_power,power_mw,19.0783
edh_slice_power,setup_slack_ns,0.235429
edh_slice_power,synth_cells,8743
edh_slice_power,timed_endpoints,10742
edh_slice_power,wire_length_um,692545
edh_slice_spares,bench_drain_cycles,2048
edh_slice_spares,bench_events_per_kcycle,1000
edh_slice_spares,bench_extract_cycles,2086
edh_slice_spares,cell_area_um2,260259
edh_slice_spares,core_area_um2,1.04817e+06
edh_slice_spares,die_area_um2,1.05108e+06
edh_slice_spares,excepted_endpoints,248
edh_slice_spares,exceptions,8
edh_slice_spares,hold_slack_ns,0.07165
edh_slice_spares,max_delays_ns,18
edh_slice_spares,period_ns,8
edh_slice_spares,power_mw,40.0582
edh_slice_spares,setup_slack_ns,0.295432
edh_slice_spares,synth_cells,10408
edh_slice_spares,timed_endpoints,10674
edh_slice_spares,wire_length_um,705016
edh_top,bench_drain_cycles,2048
edh_top,bench_events_per_kcycle,1000
edh_top,bench_extract_cycles,2086
edh_top,cell_area_um2,259593
edh_top,core_area_um2,983641
edh_top,die_area_um2,5.38073e+06
edh_top,excepted_endpoints,1346
edh_top,exceptions,10
edh_top,hold_slack_ns,0.089541
edh_top,max_delays_ns,38
edh_top,period_ns,8
edh_top,power_mw,184.059
edh_top,setup_slack_ns,1.06128
edh_top,synth_cells,12274
edh_top,timed_endpoints,11242
edh_top,wire_length_um,1.56141e+06
edh_top_bins6,bench_drain_cycles,2048
edh_top_bins6,bench_events_per_kcycle,1000
edh_top_bins6,bench_extract_cycles,2086
edh_top_bins6,cell_area_um2,249373
edh_top_bins6,core_area_um2,1.03217e+06
edh_top_bins6,die_area_um2,4.53683e+06
edh_top_bins6,excepted_endpoints,1550
edh_top_bins6,exceptions,10
edh_top_bins6,hold_slack_ns,0.10259
edh_top_bins6,max_delays_ns,38
edh_top_bins6,period_ns,8
edh_top_bins6,power_mw,83.4949
edh_top_bins6,setup_slack_ns,1.26921
edh_top_bins6,synth_cells,9241
edh_top_bins6,timed_endpoints,11976
edh_top_bins6,wire_length_um,1.47923e+06
edh_top_guard,bench_drain_cycles,2048
edh_top_guard,bench_events_per_kcycle,1000
edh_top_guard,bench_extract_cycles,2086
edh_top_guard,cell_area_um2,274061
edh_top_guard,core_area_um2,983641
edh_top_guard,die_area_um2,5.38073e+06
edh_top_guard,excepted_endpoints,1542
edh_top_guard,exceptions,10
edh_top_guard,hold_slack_ns,0.088543
edh_top_guard,max_delays_ns,38
edh_top_guard,period_ns,8
edh_top_guard,power_mw,184.953
edh_top_guard,setup_slack_ns,0.165527
edh_top_guard,synth_cells,12954
edh_top_guard,timed_endpoints,11830
edh_top_guard,wire_length_um,1.69773e+06
edh_top_mask,bench_drain_cycles,2048
edh_top_mask,bench_events_per_kcycle,1000
edh_top_mask,bench_extract_cycles,2086
edh_top_mask,cell_area_um2,271841
edh_top_mask,cells_added_over_budget,-174
edh_top_mask,core_area_um2,983641
edh_top_mask,die_area_um2,5.38073e+06
edh_top_mask,excepted_endpoints,1538
edh_top_mask,exceptions,10
edh_top_mask,hold_slack_ns,0.09071
edh_top_mask,max_delays_ns,38
edh_top_mask,period_ns,8
edh_top_mask,power_mw,184.926
edh_top_mask,setup_slack_ns,0.166112
edh_top_mask,synth_cells,12902
edh_top_mask,timed_endpoints,11818
edh_top_mask,wire_length_um,1.68983e+06
edh_top_power,bench_drain_cycles,2048
edh_top_power,bench_events_per_kcycle,1000
edh_top_power,bench_extract_cycles,2086
edh_top_power,cell_area_um2,251113
edh_top_power,core_area_um2,983641
edh_top_power,die_area_um2,5.38073e+06
edh_top_power,excepted_endpoints,1554
edh_top_power,exceptions,10
edh_top_power,hold_slack_ns,0.084997
edh_top_power,max_delays_ns,38
edh_top_power,period_ns,8
edh_top_power,power_mw,92.2507
edh_top_power,setup_slack_ns,0.94571
edh_top_power,synth_cells,9170
edh_top_power,timed_endpoints,11978
edh_top_power,wire_length_um,1.58915e+06
edh_top_spares,bench_drain_cycles,2048
edh_top_spares,bench_events_per_kcycle,1000
edh_top_spares,bench_extract_cycles,2086
edh_top_spares,cell_area_um2,274061
edh_top_spares,core_area_um2,983641
edh_top_spares,die_area_um2,5.38073e+06
edh_top_spares,excepted_endpoints,1538
edh_top_spares,exceptions,10
edh_top_spares,hold_slack_ns,0.090714
edh_top_spares,max_delays_ns,38
edh_top_spares,period_ns,8
edh_top_spares,power_mw,184.931
edh_top_spares,setup_slack_ns,0.166112
edh_top_spares,synth_cells,12902
edh_top_spares,timed_endpoints,11818
edh_top_spares,wire_length_um,1.69163e+06
