name,figure,value
debayer_engine,bench_latency_clocks,3311
debayer_engine,bench_line_clocks,544
debayer_engine,cell_area_um2,307539
debayer_engine,core_area_um2,3.28415e+06
debayer_engine,die_area_um2,3.36284e+06
debayer_engine,excepted_endpoints,152
debayer_engine,exceptions,10
debayer_engine,hold_slack_ns,0.025664
debayer_engine,max_delays_ns,32.121
debayer_engine,period_ns,12.121
debayer_engine,power_mw,126.693
debayer_engine,setup_slack_ns,0.100321
debayer_engine,synth_cells,18764
debayer_engine,timed_endpoints,25161
debayer_engine,wire_length_um,2.26231e+06
