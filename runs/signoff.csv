name,figure,value
yildun,bench_estimate_latency_cycles,25399
yildun,cell_area_um2,747787
yildun,core_area_um2,3.41677e+06
yildun,die_area_um2,6.6049e+06
yildun,excepted_endpoints,2038
yildun,exceptions,22
yildun,hold_slack_ns,0.103467
yildun,max_delays_ns,8
yildun,multicycles,3
yildun,period_ns,8.447
yildun,power_mw,14.1308
yildun,setup_slack_ns,0.268956
yildun,synth_cells,31154
yildun,timed_endpoints,42116
yildun,wire_length_um,2.24844e+06
