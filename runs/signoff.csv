name,figure,value
dde,bench_lane_pixels_per_cycle,1
dde,bench_latency_cycles,14
dde,cell_area_um2,1.9502e+06
dde,core_area_um2,4.21279e+06
dde,die_area_um2,4.39647e+06
dde,excepted_endpoints,858
dde,exceptions,16
dde,hold_slack_ns,0.078755
dde,max_delays_ns,6
dde,period_ns,6.43
dde,power_mw,255.742
dde,setup_slack_ns,0.106998
dde,synth_cells,108952
dde,timed_endpoints,60882
dde,wire_length_um,5.72134e+06
