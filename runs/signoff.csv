name,figure,value
itm,bench_latency_clocks,3942
itm,bench_pixel_rate,0.9874
itm,cell_area_um2,8855
itm,core_area_um2,38377.5
itm,die_area_um2,39279.8
itm,excepted_endpoints,1032
itm,exceptions,10
itm,hold_slack_ns,0.006613
itm,max_delays_ns,0.952
itm,period_ns,0.952
itm,power_mw,73.0658
itm,setup_slack_ns,0.033574
itm,synth_cells,61396
itm,timed_endpoints,37938
itm,wire_length_um,293977
itm_eco1,bench_latency_clocks,3942
itm_eco1,bench_pixel_rate,0.9874
itm_eco1,cell_area_um2,8804.98
itm_eco1,core_area_um2,38377.5
itm_eco1,die_area_um2,39279.8
itm_eco1,excepted_endpoints,1032
itm_eco1,exceptions,10
itm_eco1,hold_slack_ns,0.001036
itm_eco1,max_delays_ns,0.952
itm_eco1,period_ns,0.952
itm_eco1,power_mw,73.299
itm_eco1,setup_slack_ns,0.036488
itm_eco1,synth_cells,61238
itm_eco1,timed_endpoints,37934
itm_eco1,wire_length_um,294360
