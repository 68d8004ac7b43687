name,figure,value
ah_transform,bench_bytes_per_kcycle,4231
ah_transform,bench_long_short_bytes_per_kcycle,4380
ah_transform,bench_short_bytes_per_kcycle,3803
ah_transform,cell_area_um2,1.50066e+06
ah_transform,core_area_um2,4.91301e+06
ah_transform,die_area_um2,5.00975e+06
ah_transform,excepted_endpoints,4184
ah_transform,exceptions,11
ah_transform,hold_slack_ns,0.090076
ah_transform,max_delays_ns,67.09
ah_transform,period_ns,7.09
ah_transform,power_mw,135.245
ah_transform,setup_slack_ns,0.009222
ah_transform,synth_cells,64247
ah_transform,timed_endpoints,43429
ah_transform,wire_length_um,7.55665e+06
ah_transform_eco,bench_bytes_per_kcycle,4396
ah_transform_eco,bench_esn_short_bytes_per_kcycle,3282
ah_transform_eco,bench_long_short_bytes_per_kcycle,4380
ah_transform_eco,bench_short_bytes_per_kcycle,3797
ah_transform_eco,cell_area_um2,1.5094e+06
ah_transform_eco,core_area_um2,4.91301e+06
ah_transform_eco,die_area_um2,5.00975e+06
ah_transform_eco,eco_cells_added_or_moved,601
ah_transform_eco,excepted_endpoints,4192
ah_transform_eco,exceptions,11
ah_transform_eco,hold_slack_ns,0.059824
ah_transform_eco,max_delays_ns,67.09
ah_transform_eco,period_ns,7.09
ah_transform_eco,power_mw,135.962
ah_transform_eco,setup_slack_ns,-0.312433
ah_transform_eco,synth_cells,65011
ah_transform_eco,timed_endpoints,43601
ah_transform_eco,wire_length_um,7.73556e+06
