name,figure,value
irb,bench_cycles_per_pixel,297
irb,bench_lanes,4
irb,cell_area_um2,12032.1
irb,core_area_um2,40894.3
irb,die_area_um2,42987.8
irb,excepted_endpoints,49828
irb,exceptions,17
irb,hold_slack_ns,0.007078
irb,max_delays_ns,4.889
irb,period_ns,0.889
irb,power_mw,78.8697
irb,setup_slack_ns,0.003784
irb,synth_cells,79249
irb,timed_endpoints,64218
irb,wire_length_um,549231
