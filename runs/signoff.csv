name,figure,value
dtf,bench_event_cycles,347
dtf,cell_area_um2,36672.2
dtf,core_area_um2,94058.5
dtf,die_area_um2,95406.9
dtf,excepted_endpoints,0
dtf,exceptions,2
dtf,hold_slack_ns,-0.039839
dtf,period_ns,1.13409
dtf,power_mw,111.733
dtf,setup_slack_ns,-0.091807
dtf,synth_cells,188392
dtf,timed_endpoints,147388
dtf,wire_length_um,1.99468e+06
