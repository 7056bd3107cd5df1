name,figure,value
dtf,bench_event_cycles,536
dtf,bench_event_cycles_own,389
dtf,cell_area_um2,38437.5
dtf,core_area_um2,94058.5
dtf,die_area_um2,95406.9
dtf,excepted_endpoints,0
dtf,exceptions,2
dtf,hold_slack_ns,-0.06025
dtf,period_ns,1.13409
dtf,power_mw,103.617
dtf,setup_slack_ns,-0.136241
dtf,synth_cells,194186
dtf,timed_endpoints,149004
dtf,wire_length_um,1.91132e+06
