name,figure,value
jijiga_fbc,bench_refresh_cycles,10518
jijiga_fbc,bench_vector_cycles,24
jijiga_fbc,cell_area_um2,1.66623e+06
jijiga_fbc,core_area_um2,5.05888e+06
jijiga_fbc,die_area_um2,5.15883e+06
jijiga_fbc,excepted_endpoints,27669
jijiga_fbc,exceptions,21
jijiga_fbc,hold_slack_ns,0.096479
jijiga_fbc,max_delays_ns,90.04
jijiga_fbc,period_ns,8.51
jijiga_fbc,power_mw,86.1959
jijiga_fbc,setup_slack_ns,0.23522
jijiga_fbc,synth_cells,89166
jijiga_fbc,timed_endpoints,78212
jijiga_fbc,wire_length_um,6.8978e+06
