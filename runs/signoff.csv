name,figure,value
yildun,bench_estimate_latency_cycles,25399
yildun,cell_area_um2,795174
yildun,core_area_um2,3.41677e+06
yildun,die_area_um2,6.6049e+06
yildun,excepted_endpoints,1990
yildun,exceptions,23
yildun,hold_slack_ns,0.098057
yildun,max_delays_ns,8
yildun,multicycles,3
yildun,period_ns,8.447
yildun,power_mw,27.2315
yildun,setup_slack_ns,1.01314
yildun,synth_cells,38126
yildun,timed_endpoints,34942
yildun,wire_length_um,2.45042e+06
