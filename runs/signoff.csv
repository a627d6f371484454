name,figure,value
nlm_tile,bench_burst_cycles_per_histogram,4
nlm_tile,bench_tile_cycles_per_histogram,32
nlm_tile,cell_area_um2,7138.88
nlm_tile,core_area_um2,24510.7
nlm_tile,die_area_um2,24850.4
nlm_tile,excepted_endpoints,0
nlm_tile,exceptions,6
nlm_tile,hold_slack_ns,0.009764
nlm_tile,period_ns,1
nlm_tile,power_mw,28.9039
nlm_tile,setup_slack_ns,0.070027
nlm_tile,synth_cells,41277
nlm_tile,timed_endpoints,55728
nlm_tile,wire_length_um,282982
nlm_top,bench_burst_cycles_per_histogram,4
nlm_top,bench_tile_cycles_per_histogram,32
nlm_top,cell_area_um2,2931.28
nlm_top,core_area_um2,243447
nlm_top,die_area_um2,243822
nlm_top,excepted_endpoints,2384
nlm_top,exceptions,15
nlm_top,hold_slack_ns,0.006771
nlm_top,max_delays_ns,12.25
nlm_top,period_ns,1
nlm_top,power_mw,247.148
nlm_top,setup_slack_ns,0.060435
nlm_top,synth_cells,14406
nlm_top,timed_endpoints,38327
nlm_top,wire_length_um,578858
nlm_top_eco1,bench_burst_cycles_per_histogram,4
nlm_top_eco1,bench_tile_cycles_per_histogram,32
nlm_top_eco1,cell_area_um2,2938.32
nlm_top_eco1,core_area_um2,243447
nlm_top_eco1,die_area_um2,243822
nlm_top_eco1,excepted_endpoints,2388
nlm_top_eco1,exceptions,15
nlm_top_eco1,hold_slack_ns,0.006172
nlm_top_eco1,max_delays_ns,12.25
nlm_top_eco1,period_ns,1
nlm_top_eco1,power_mw,247.055
nlm_top_eco1,setup_slack_ns,0.062728
nlm_top_eco1,synth_cells,14344
nlm_top_eco1,timed_endpoints,38293
nlm_top_eco1,wire_length_um,572244
