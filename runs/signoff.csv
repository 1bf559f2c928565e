name,figure,value
itm,bench_latency_clocks,3942
itm,bench_pixel_rate,0.9874
itm,cell_area_um2,8756.69
itm,core_area_um2,38377.5
itm,die_area_um2,39279.8
itm,excepted_endpoints,1032
itm,exceptions,10
itm,hold_slack_ns,0.002013
itm,max_delays_ns,0.952
itm,period_ns,0.952
itm,power_mw,73.2169
itm,setup_slack_ns,0.041528
itm,synth_cells,60632
itm,timed_endpoints,37858
itm,wire_length_um,288162
