name,figure,value
bgc,bench_cycles,339005
bgc,bench_latency_cycles,15
bgc,bench_pixels_per_kcycle,469
bgc,cell_area_um2,16029.9
bgc,core_area_um2,65034.7
bgc,die_area_um2,67304.1
bgc,excepted_endpoints,1650
bgc,exceptions,16
bgc,hold_slack_ns,-0.002308
bgc,max_delays_ns,0.9
bgc,period_ns,0.909
bgc,power_mw,185.899
bgc,setup_slack_ns,0.002971
bgc,synth_cells,94411
bgc,timed_endpoints,73087
bgc,wire_length_um,941723
