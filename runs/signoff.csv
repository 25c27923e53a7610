name,figure,value
uta,bench_cycles,10161
uta,bench_line_rate_pct,100
uta,cell_area_um2,753350
uta,core_area_um2,7.57149e+06
uta,die_area_um2,7.57149e+06
uta,excepted_endpoints,8262
uta,exceptions,16
uta,hold_slack_ns,0.019309
uta,max_delays_ns,12.8
uta,period_ns,12.8
uta,power_mw,132.497
uta,setup_slack_ns,0.165782
uta,synth_cells,48277
uta,timed_endpoints,59237
uta,wire_length_um,4.5874e+06
