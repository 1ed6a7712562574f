name,figure,value
pamir,bench_cancel_cycles,260
pamir,bench_estimate_cycles,128
pamir,bench_rx_dropped,0
pamir,cell_area_um2,758397
pamir,core_area_um2,2.91959e+06
pamir,die_area_um2,5.85156e+06
pamir,excepted_endpoints,4787
pamir,exceptions,21
pamir,hold_slack_ns,0.050432
pamir,max_delays_ns,87.36
pamir,period_ns,8.68
pamir,power_mw,25.5248
pamir,setup_slack_ns,0.148215
pamir,synth_cells,46394
pamir,timed_endpoints,25853
pamir,wire_length_um,3.00874e+06
