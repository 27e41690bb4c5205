name,figure,value
lilac_gc,bench_cycles_per_sample,8
lilac_gc,bench_latency_cycles,32
lilac_gc,bench_peak_end_ns,7.54487e+06
lilac_gc,bench_peak_start_ns,7.32795e+06
lilac_gc,cell_area_um2,964397
lilac_gc,core_area_um2,2.86286e+06
lilac_gc,die_area_um2,5.77922e+06
lilac_gc,excepted_endpoints,13956
lilac_gc,exceptions,24
lilac_gc,hold_slack_ns,0.053
lilac_gc,max_delays_ns,179.259
lilac_gc,multicycles,16
lilac_gc,period_ns,9.259
lilac_gc,power_mw,74.2954
lilac_gc,setup_slack_ns,0.08396
lilac_gc,synth_cells,56133
lilac_gc,timed_endpoints,55388
lilac_gc,wire_length_um,2.88914e+06
lilac_gc_b,bench_cycles_per_sample,8
lilac_gc_b,bench_latency_cycles,32
lilac_gc_b,bench_peak_end_ns,7.54487e+06
lilac_gc_b,bench_peak_start_ns,7.32795e+06
lilac_gc_b,cell_area_um2,925649
lilac_gc_b,core_area_um2,2.35211e+06
lilac_gc_b,die_area_um2,5.04002e+06
lilac_gc_b,excepted_endpoints,13942
lilac_gc_b,exceptions,24
lilac_gc_b,hold_slack_ns,0.050069
lilac_gc_b,max_delays_ns,179.259
lilac_gc_b,multicycles,16
lilac_gc_b,period_ns,9.259
lilac_gc_b,power_mw,56.0082
lilac_gc_b,setup_slack_ns,0.478244
lilac_gc_b,synth_cells,56043
lilac_gc_b,timed_endpoints,55389
lilac_gc_b,wire_length_um,2.97097e+06
lilac_gc_eco1,bench_cycles_per_sample,8
lilac_gc_eco1,bench_latency_cycles,32
lilac_gc_eco1,bench_peak_end_ns,7.54487e+06
lilac_gc_eco1,bench_peak_start_ns,7.32795e+06
lilac_gc_eco1,cell_area_um2,964397
lilac_gc_eco1,core_area_um2,2.86286e+06
lilac_gc_eco1,die_area_um2,5.77922e+06
lilac_gc_eco1,excepted_endpoints,13958
lilac_gc_eco1,exceptions,24
lilac_gc_eco1,hold_slack_ns,0.053046
lilac_gc_eco1,max_delays_ns,179.259
lilac_gc_eco1,multicycles,16
lilac_gc_eco1,period_ns,9.259
lilac_gc_eco1,power_mw,74.2969
lilac_gc_eco1,setup_slack_ns,0.084468
lilac_gc_eco1,synth_cells,56066
lilac_gc_eco1,timed_endpoints,55394
lilac_gc_eco1,wire_length_um,2.89091e+06
lilac_gc_eco2,bench_cycles_per_sample,8
lilac_gc_eco2,bench_latency_cycles,32
lilac_gc_eco2,bench_peak_end_ns,7.54487e+06
lilac_gc_eco2,bench_peak_start_ns,7.32795e+06
lilac_gc_eco2,cell_area_um2,964397
lilac_gc_eco2,core_area_um2,2.86286e+06
lilac_gc_eco2,die_area_um2,5.77922e+06
lilac_gc_eco2,excepted_endpoints,13958
lilac_gc_eco2,exceptions,24
lilac_gc_eco2,hold_slack_ns,0.053034
lilac_gc_eco2,max_delays_ns,179.259
lilac_gc_eco2,multicycles,16
lilac_gc_eco2,period_ns,9.259
lilac_gc_eco2,power_mw,74.2971
lilac_gc_eco2,setup_slack_ns,0.08379
lilac_gc_eco2,synth_cells,56043
lilac_gc_eco2,timed_endpoints,55394
lilac_gc_eco2,wire_length_um,2.89174e+06
