name,figure,value
pamir,bench_cancel_cycles,260
pamir,bench_estimate_cycles,128
pamir,bench_rx_dropped,0
pamir,cell_area_um2,762032
pamir,core_area_um2,2.91959e+06
pamir,die_area_um2,5.85156e+06
pamir,excepted_endpoints,4657
pamir,exceptions,21
pamir,hold_slack_ns,0.054726
pamir,max_delays_ns,87.36
pamir,period_ns,8.68
pamir,power_mw,25.7979
pamir,setup_slack_ns,0.107384
pamir,synth_cells,46393
pamir,timed_endpoints,25855
pamir,wire_length_um,2.98237e+06
