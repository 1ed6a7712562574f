name,figure,value
pamir,bench_cancel_cycles,260
pamir,bench_estimate_cycles,128
pamir,bench_rx_dropped,0
pamir,cell_area_um2,795819
pamir,core_area_um2,2.91959e+06
pamir,die_area_um2,5.85156e+06
pamir,excepted_endpoints,4631
pamir,exceptions,21
pamir,hold_slack_ns,0.044397
pamir,max_delays_ns,87.36
pamir,period_ns,8.68
pamir,power_mw,53.4363
pamir,setup_slack_ns,0.157431
pamir,synth_cells,46882
pamir,timed_endpoints,25747
pamir,wire_length_um,2.91808e+06
