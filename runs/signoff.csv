name,figure,value
jijiga_fbc,bench_refresh_cycles,10518
jijiga_fbc,bench_vector_cycles,24
jijiga_fbc,cell_area_um2,1.51888e+06
jijiga_fbc,core_area_um2,4.67215e+06
jijiga_fbc,die_area_um2,4.76822e+06
jijiga_fbc,excepted_endpoints,26881
jijiga_fbc,exceptions,21
jijiga_fbc,hold_slack_ns,0.081124
jijiga_fbc,max_delays_ns,90.04
jijiga_fbc,period_ns,8.51
jijiga_fbc,power_mw,48.2825
jijiga_fbc,setup_slack_ns,0.456894
jijiga_fbc,synth_cells,71521
jijiga_fbc,timed_endpoints,77379
jijiga_fbc,wire_length_um,6.19721e+06
