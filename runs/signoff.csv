name,figure,value
yildun,bench_estimate_latency_cycles,25400
yildun,cell_area_um2,763559
yildun,core_area_um2,3.41677e+06
yildun,die_area_um2,6.6049e+06
yildun,excepted_endpoints,2057
yildun,exceptions,23
yildun,hold_slack_ns,0.051186
yildun,max_delays_ns,56
yildun,multicycles,3
yildun,period_ns,8.447
yildun,power_mw,14.9548
yildun,setup_slack_ns,0.180852
yildun,synth_cells,31494
yildun,timed_endpoints,42436
yildun,wire_length_um,2.2992e+06
yildun-metal,bench_estimate_latency_cycles,25399
yildun-metal,cell_area_um2,765350
yildun-metal,core_area_um2,3.41677e+06
yildun-metal,die_area_um2,6.6049e+06
yildun-metal,excepted_endpoints,2042
yildun-metal,exceptions,22
yildun-metal,hold_slack_ns,0.049101
yildun-metal,max_delays_ns,8
yildun-metal,multicycles,3
yildun-metal,period_ns,8.447
yildun-metal,power_mw,15.1479
yildun-metal,setup_slack_ns,0.332273
yildun-metal,synth_cells,31112
yildun-metal,timed_endpoints,42257
yildun-metal,wire_length_um,2.33462e+06
