name,figure,value
ah_transform,bench_bytes_per_kcycle,4204
ah_transform,bench_long_short_bytes_per_kcycle,3938
ah_transform,bench_short_bytes_per_kcycle,3803
ah_transform,cell_area_um2,1.48442e+06
ah_transform,core_area_um2,4.89842e+06
ah_transform,die_area_um2,4.99503e+06
ah_transform,excepted_endpoints,4154
ah_transform,exceptions,11
ah_transform,hold_slack_ns,-0.454576
ah_transform,max_delays_ns,67.09
ah_transform,period_ns,7.09
ah_transform,power_mw,137.361
ah_transform,setup_slack_ns,-5.39008
ah_transform,synth_cells,64670
ah_transform,timed_endpoints,43418
ah_transform,wire_length_um,8.18637e+06
