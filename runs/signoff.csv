name,figure,value
caprera_mls,bench_read_cell_interval,2
caprera_mls,bench_write_cell_interval,2
caprera_mls,cell_area_um2,27504.6
caprera_mls,core_area_um2,62509.7
caprera_mls,die_area_um2,64707.2
caprera_mls,excepted_endpoints,6322
caprera_mls,exceptions,22
caprera_mls,hold_slack_ns,-0.022612
caprera_mls,max_delays_ns,1
caprera_mls,period_ns,1
caprera_mls,power_mw,132.234
caprera_mls,setup_slack_ns,-0.123682
caprera_mls,synth_cells,139928
caprera_mls,timed_endpoints,224349
caprera_mls,wire_length_um,1.68921e+06
