name,figure,value
debayer_engine,bench_latency_clocks,3311
debayer_engine,bench_line_clocks,544
debayer_engine,cell_area_um2,320374
debayer_engine,core_area_um2,3.28415e+06
debayer_engine,die_area_um2,3.36284e+06
debayer_engine,excepted_endpoints,212
debayer_engine,exceptions,10
debayer_engine,hold_slack_ns,0.140521
debayer_engine,max_delays_ns,35.121
debayer_engine,period_ns,12.121
debayer_engine,power_mw,130.196
debayer_engine,setup_slack_ns,0.395064
debayer_engine,synth_cells,19256
debayer_engine,timed_endpoints,31702
debayer_engine,wire_length_um,2.39383e+06
debayer_engine_clip,bench_latency_clocks,3311
debayer_engine_clip,bench_line_clocks,544
debayer_engine_clip,cell_area_um2,320437
debayer_engine_clip,core_area_um2,3.28415e+06
debayer_engine_clip,die_area_um2,3.36284e+06
debayer_engine_clip,excepted_endpoints,198
debayer_engine_clip,exceptions,10
debayer_engine_clip,hold_slack_ns,0.10084
debayer_engine_clip,max_delays_ns,32.121
debayer_engine_clip,period_ns,12.121
debayer_engine_clip,power_mw,129.619
debayer_engine_clip,setup_slack_ns,0.119249
debayer_engine_clip,synth_cells,18958
debayer_engine_clip,timed_endpoints,25605
debayer_engine_clip,wire_length_um,2.44105e+06
debayer_engine_eco,bench_latency_clocks,3311
debayer_engine_eco,bench_line_clocks,544
debayer_engine_eco,cell_area_um2,311709
debayer_engine_eco,core_area_um2,3.28415e+06
debayer_engine_eco,die_area_um2,3.36284e+06
debayer_engine_eco,excepted_endpoints,150
debayer_engine_eco,exceptions,10
debayer_engine_eco,hold_slack_ns,0.145766
debayer_engine_eco,max_delays_ns,32.121
debayer_engine_eco,period_ns,12.121
debayer_engine_eco,power_mw,129.018
debayer_engine_eco,setup_slack_ns,0.120231
debayer_engine_eco,synth_cells,18723
debayer_engine_eco,timed_endpoints,25159
debayer_engine_eco,wire_length_um,2.33417e+06
debayer_engine_metal,bench_latency_clocks,3311
debayer_engine_metal,bench_line_clocks,544
debayer_engine_metal,cell_area_um2,315693
debayer_engine_metal,core_area_um2,3.28415e+06
debayer_engine_metal,die_area_um2,3.36284e+06
debayer_engine_metal,excepted_endpoints,204
debayer_engine_metal,exceptions,10
debayer_engine_metal,hold_slack_ns,0.103943
debayer_engine_metal,max_delays_ns,32.121
debayer_engine_metal,period_ns,12.121
debayer_engine_metal,power_mw,128.942
debayer_engine_metal,setup_slack_ns,0.223001
debayer_engine_metal,synth_cells,19431
debayer_engine_metal,timed_endpoints,25590
debayer_engine_metal,wire_length_um,2.22418e+06
debayer_engine_seed2,bench_latency_clocks,3311
debayer_engine_seed2,bench_line_clocks,544
debayer_engine_seed2,cell_area_um2,325267
debayer_engine_seed2,core_area_um2,3.28415e+06
debayer_engine_seed2,die_area_um2,3.36284e+06
debayer_engine_seed2,excepted_endpoints,212
debayer_engine_seed2,exceptions,10
debayer_engine_seed2,hold_slack_ns,0.1351
debayer_engine_seed2,max_delays_ns,35.121
debayer_engine_seed2,period_ns,12.121
debayer_engine_seed2,power_mw,129.395
debayer_engine_seed2,setup_slack_ns,0.543651
debayer_engine_seed2,synth_cells,19256
debayer_engine_seed2,timed_endpoints,31711
debayer_engine_seed2,wire_length_um,2.24812e+06
debayer_engine_seed3,bench_latency_clocks,3311
debayer_engine_seed3,bench_line_clocks,544
debayer_engine_seed3,cell_area_um2,323898
debayer_engine_seed3,core_area_um2,3.28415e+06
debayer_engine_seed3,die_area_um2,3.36284e+06
debayer_engine_seed3,excepted_endpoints,212
debayer_engine_seed3,exceptions,10
debayer_engine_seed3,hold_slack_ns,0.144279
debayer_engine_seed3,max_delays_ns,35.121
debayer_engine_seed3,period_ns,12.121
debayer_engine_seed3,power_mw,130.186
debayer_engine_seed3,setup_slack_ns,0.648275
debayer_engine_seed3,synth_cells,19256
debayer_engine_seed3,timed_endpoints,31723
debayer_engine_seed3,wire_length_um,2.38313e+06
