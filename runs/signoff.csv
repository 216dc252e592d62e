name,figure,value
impulse_canceller,bench_idle_end_ns,80394
impulse_canceller,bench_idle_start_ns,40414
impulse_canceller,bench_latency_cycles,6045
impulse_canceller,bench_load_end_ns,448232
impulse_canceller,bench_load_start_ns,108974
impulse_canceller,cell_area_um2,700126
impulse_canceller,core_area_um2,2.59026e+06
impulse_canceller,die_area_um2,2.79291e+06
impulse_canceller,excepted_endpoints,1448
impulse_canceller,exceptions,26
impulse_canceller,hold_slack_ns,0.035729
impulse_canceller,max_delays_ns,8
impulse_canceller,period_ns,8.695
impulse_canceller,power_mw,31.9751
impulse_canceller,setup_slack_ns,0.066287
impulse_canceller,synth_cells,33612
impulse_canceller,timed_endpoints,29955
impulse_canceller,wire_length_um,2.54535e+06
impulse_canceller_eco1,bench_idle_end_ns,80394
impulse_canceller_eco1,bench_idle_start_ns,40414
impulse_canceller_eco1,bench_latency_cycles,6045
impulse_canceller_eco1,bench_load_end_ns,448232
impulse_canceller_eco1,bench_load_start_ns,108974
impulse_canceller_eco1,cell_area_um2,682236
impulse_canceller_eco1,core_area_um2,2.59026e+06
impulse_canceller_eco1,die_area_um2,2.79291e+06
impulse_canceller_eco1,excepted_endpoints,1416
impulse_canceller_eco1,exceptions,26
impulse_canceller_eco1,hold_slack_ns,0.007432
impulse_canceller_eco1,max_delays_ns,8
impulse_canceller_eco1,period_ns,8.695
impulse_canceller_eco1,power_mw,32.1846
impulse_canceller_eco1,setup_slack_ns,0.040328
impulse_canceller_eco1,synth_cells,33092
impulse_canceller_eco1,timed_endpoints,29953
impulse_canceller_eco1,wire_length_um,2.50952e+06
