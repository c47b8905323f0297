name,figure,value
dde,bench_lane_pixels_per_cycle,1
dde,bench_latency_cycles,14
dde,cell_area_um2,1.97612e+06
dde,core_area_um2,4.21279e+06
dde,die_area_um2,4.39647e+06
dde,excepted_endpoints,862
dde,exceptions,16
dde,hold_slack_ns,0.070355
dde,max_delays_ns,6
dde,period_ns,6.43
dde,power_mw,253.71
dde,setup_slack_ns,0.080289
dde,synth_cells,108960
dde,timed_endpoints,60880
dde,wire_length_um,5.65942e+06
dde6,bench_lane_pixels_per_cycle,1
dde6,bench_latency_cycles,14
dde6,cell_area_um2,1.55853e+06
dde6,core_area_um2,3.33645e+06
dde6,die_area_um2,3.50016e+06
dde6,excepted_endpoints,862
dde6,exceptions,16
dde6,hold_slack_ns,0.09456
dde6,max_delays_ns,6
dde6,period_ns,6.43
dde6,power_mw,202.277
dde6,setup_slack_ns,0.802645
dde6,synth_cells,82592
dde6,timed_endpoints,47454
dde6,wire_length_um,4.39833e+06
dde_173,bench_lane_pixels_per_cycle,1
dde_173,bench_latency_cycles,14
dde_173,cell_area_um2,1.97624e+06
dde_173,core_area_um2,4.21279e+06
dde_173,die_area_um2,4.39647e+06
dde_173,excepted_endpoints,862
dde_173,exceptions,16
dde_173,hold_slack_ns,0.070806
dde_173,max_delays_ns,6
dde_173,period_ns,5.787
dde_173,power_mw,281.603
dde_173,setup_slack_ns,0.101342
dde_173,synth_cells,108960
dde_173,timed_endpoints,60880
dde_173,wire_length_um,5.65945e+06
dde_eco,bench_lane_pixels_per_cycle,1
dde_eco,bench_latency_cycles,14
dde_eco,cell_area_um2,1.97612e+06
dde_eco,core_area_um2,4.21279e+06
dde_eco,die_area_um2,4.39647e+06
dde_eco,excepted_endpoints,862
dde_eco,exceptions,16
dde_eco,hold_slack_ns,0.07082
dde_eco,max_delays_ns,6
dde_eco,period_ns,6.176
dde_eco,power_mw,264.047
dde_eco,setup_slack_ns,0.277266
dde_eco,synth_cells,108960
dde_eco,timed_endpoints,60880
dde_eco,wire_length_um,5.65944e+06
dde_lp,bench_lane_pixels_per_cycle,1
dde_lp,bench_latency_cycles,14
dde_lp,cell_area_um2,1.9664e+06
dde_lp,core_area_um2,4.21279e+06
dde_lp,die_area_um2,4.39647e+06
dde_lp,excepted_endpoints,862
dde_lp,exceptions,16
dde_lp,hold_slack_ns,0.070375
dde_lp,max_delays_ns,6
dde_lp,period_ns,6.43
dde_lp,power_mw,253.246
dde_lp,setup_slack_ns,0.103902
dde_lp,synth_cells,108960
dde_lp,timed_endpoints,60880
dde_lp,wire_length_um,5.66006e+06
