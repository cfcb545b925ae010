name,figure,value
jijiga_fbc,bench_refresh_cycles,10518
jijiga_fbc,bench_vector_cycles,24
jijiga_fbc,cell_area_um2,1.51496e+06
jijiga_fbc,core_area_um2,4.67215e+06
jijiga_fbc,die_area_um2,4.76822e+06
jijiga_fbc,excepted_endpoints,26575
jijiga_fbc,exceptions,21
jijiga_fbc,hold_slack_ns,0.081889
jijiga_fbc,max_delays_ns,90.04
jijiga_fbc,period_ns,8.51
jijiga_fbc,power_mw,48.1261
jijiga_fbc,setup_slack_ns,0.852666
jijiga_fbc,synth_cells,70870
jijiga_fbc,timed_endpoints,77191
jijiga_fbc,wire_length_um,6.16855e+06
