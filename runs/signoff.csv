name,figure,value
yildun,bench_estimate_latency_cycles,25399
yildun,cell_area_um2,794881
yildun,core_area_um2,3.41677e+06
yildun,die_area_um2,6.6049e+06
yildun,excepted_endpoints,1992
yildun,exceptions,22
yildun,hold_slack_ns,0.086703
yildun,max_delays_ns,8
yildun,multicycles,3
yildun,period_ns,8.447
yildun,power_mw,26.0782
yildun,setup_slack_ns,0.280117
yildun,synth_cells,37976
yildun,timed_endpoints,41706
yildun,wire_length_um,2.50043e+06
