name,figure,value
hds,bench_latency_cycles,10
hds,bench_line_rate_pct,100
hds,bench_window_end_ns,2614.8
hds,bench_window_start_ns,1217
hds,cell_area_um2,11104.6
hds,core_area_um2,33447.7
hds,die_area_um2,35090
hds,excepted_endpoints,4208
hds,exceptions,21
hds,hold_slack_ns,0.001498
hds,max_delays_ns,10.833
hds,period_ns,0.833
hds,power_mw,71.3318
hds,setup_slack_ns,-0.062949
hds,synth_cells,62691
hds,timed_endpoints,110805
hds,wire_length_um,847517
