name,figure,value
bgc,bench_cycles,339005
bgc,bench_latency_cycles,15
bgc,bench_pixels_per_kcycle,469
bgc,cell_area_um2,14710.1
bgc,core_area_um2,65034.7
bgc,die_area_um2,67304.1
bgc,die_aspect_ratio,1.50204
bgc,excepted_endpoints,554
bgc,exceptions,16
bgc,hold_slack_ns,0.002944
bgc,max_delays_ns,0.9
bgc,period_ns,0.909
bgc,power_mw,171.337
bgc,setup_slack_ns,0.005953
bgc,synth_cells,79312
bgc,timed_endpoints,76605
bgc,wire_length_um,849018
