name,figure,value
dfe,bench_alarm_cycles,4
dfe,bench_bist_cycles,1582
dfe,bench_cycles_per_line,1.481
dfe,cell_area_um2,13409.2
dfe,core_area_um2,39806.3
dfe,die_area_um2,41444.8
dfe,excepted_endpoints,378
dfe,exceptions,16
dfe,hold_slack_ns,0.011768
dfe,max_delays_ns,3.75
dfe,period_ns,1.25
dfe,power_mw,133.825
dfe,setup_slack_ns,0.088281
dfe,synth_cells,77536
dfe,timed_endpoints,108264
dfe,wire_length_um,635548
