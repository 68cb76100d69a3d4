name,figure,value
irb,bench_cycles_per_pixel,297
irb,bench_lanes,4
irb,cell_area_um2,12034
irb,core_area_um2,40894.3
irb,die_area_um2,42685
irb,excepted_endpoints,284
irb,exceptions,14
irb,hold_slack_ns,5.1e-05
irb,max_delays_ns,4.889
irb,period_ns,0.889
irb,power_mw,79.0429
irb,setup_slack_ns,0.007374
irb,synth_cells,79287
irb,timed_endpoints,51858
irb,wire_length_um,546838
