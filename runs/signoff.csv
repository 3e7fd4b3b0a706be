name,figure,value
dfe,bench_alarm_cycles,2
dfe,bench_bist_cycles,1847
dfe,bench_cycles_per_line,1.481
dfe,cell_area_um2,13954.6
dfe,core_area_um2,39806.3
dfe,die_area_um2,41444.8
dfe,excepted_endpoints,378
dfe,exceptions,16
dfe,hold_slack_ns,0.010706
dfe,max_delays_ns,3.75
dfe,period_ns,1.25
dfe,power_mw,135.862
dfe,setup_slack_ns,0.114232
dfe,synth_cells,82590
dfe,timed_endpoints,111270
dfe,wire_length_um,834128
dfe_900,bench_alarm_cycles,2
dfe_900,bench_bist_cycles,1847
dfe_900,bench_cycles_per_line,1.481
dfe_900,cell_area_um2,14033.5
dfe_900,core_area_um2,39806.3
dfe_900,die_area_um2,41444.8
dfe_900,excepted_endpoints,378
dfe_900,exceptions,16
dfe_900,hold_slack_ns,0.011342
dfe_900,max_delays_ns,3.611
dfe_900,period_ns,1.111
dfe_900,power_mw,152.434
dfe_900,setup_slack_ns,0.035332
dfe_900,synth_cells,82946
dfe_900,timed_endpoints,111522
dfe_900,wire_length_um,838733
dfe_900b,bench_alarm_cycles,2
dfe_900b,bench_bist_cycles,1847
dfe_900b,bench_cycles_per_line,1.481
dfe_900b,cell_area_um2,13924.2
dfe_900b,core_area_um2,39806.3
dfe_900b,die_area_um2,41444.8
dfe_900b,excepted_endpoints,378
dfe_900b,exceptions,16
dfe_900b,hold_slack_ns,0.011577
dfe_900b,max_delays_ns,3.611
dfe_900b,period_ns,1.111
dfe_900b,power_mw,152.794
dfe_900b,setup_slack_ns,0.078614
dfe_900b,synth_cells,79728
dfe_900b,timed_endpoints,111708
dfe_900b,wire_length_um,834583
dfe_900b_eco2,bench_alarm_cycles,2
dfe_900b_eco2,bench_bist_cycles,2105
dfe_900b_eco2,bench_cycles_per_line,1.035
dfe_900b_eco2,cell_area_um2,14749.1
dfe_900b_eco2,core_area_um2,39806.3
dfe_900b_eco2,die_area_um2,41444.8
dfe_900b_eco2,excepted_endpoints,378
dfe_900b_eco2,exceptions,16
dfe_900b_eco2,hold_slack_ns,0.010905
dfe_900b_eco2,max_delays_ns,3.611
dfe_900b_eco2,period_ns,1.111
dfe_900b_eco2,power_mw,158.395
dfe_900b_eco2,setup_slack_ns,0.051831
dfe_900b_eco2,synth_cells,84170
dfe_900b_eco2,timed_endpoints,119184
dfe_900b_eco2,wire_length_um,888914
dfe_eco1,bench_alarm_cycles,2
dfe_eco1,bench_bist_cycles,1847
dfe_eco1,bench_cycles_per_line,1.481
dfe_eco1,cell_area_um2,14060.8
dfe_eco1,core_area_um2,39806.3
dfe_eco1,die_area_um2,41444.8
dfe_eco1,excepted_endpoints,378
dfe_eco1,exceptions,16
dfe_eco1,hold_slack_ns,0.009201
dfe_eco1,max_delays_ns,3.75
dfe_eco1,period_ns,1.25
dfe_eco1,power_mw,136.186
dfe_eco1,setup_slack_ns,0.059788
dfe_eco1,synth_cells,82872
dfe_eco1,timed_endpoints,111522
dfe_eco1,wire_length_um,856554
