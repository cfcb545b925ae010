name,figure,value
jijiga_fbc,bench_refresh_cycles,10518
jijiga_fbc,bench_vector_cycles,24
jijiga_fbc,cell_area_um2,1.6952e+06
jijiga_fbc,core_area_um2,5.05888e+06
jijiga_fbc,die_area_um2,5.15883e+06
jijiga_fbc,excepted_endpoints,28631
jijiga_fbc,exceptions,21
jijiga_fbc,hold_slack_ns,0.022015
jijiga_fbc,max_delays_ns,90.04
jijiga_fbc,period_ns,8.51
jijiga_fbc,power_mw,89.9866
jijiga_fbc,setup_slack_ns,0.443356
jijiga_fbc,synth_cells,90206
jijiga_fbc,timed_endpoints,81098
jijiga_fbc,wire_length_um,6.91453e+06
