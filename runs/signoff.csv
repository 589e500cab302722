name,figure,value
caprera_mls,bench_read_cell_interval,2
caprera_mls,bench_write_cell_interval,2
caprera_mls,cell_area_um2,27269.9
caprera_mls,core_area_um2,62509.7
caprera_mls,die_area_um2,64707.2
caprera_mls,excepted_endpoints,40524
caprera_mls,exceptions,23
caprera_mls,hold_slack_ns,0.004229
caprera_mls,max_delays_ns,1
caprera_mls,period_ns,1
caprera_mls,power_mw,127.709
caprera_mls,setup_slack_ns,0.003695
caprera_mls,synth_cells,139928
caprera_mls,timed_endpoints,223878
caprera_mls,wire_length_um,1.64904e+06
