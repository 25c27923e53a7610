name,figure,value
uta,bench_cycles,10161
uta,bench_line_rate_pct,100
uta,cell_area_um2,747194
uta,core_area_um2,7.57149e+06
uta,die_area_um2,7.57149e+06
uta,excepted_endpoints,8264
uta,exceptions,16
uta,hold_slack_ns,0.018754
uta,max_delays_ns,12.8
uta,period_ns,12.8
uta,power_mw,129.784
uta,setup_slack_ns,0.329401
uta,synth_cells,48542
uta,timed_endpoints,59310
uta,wire_length_um,4.37803e+06
