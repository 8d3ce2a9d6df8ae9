name,figure,value
larache_rx,bench_search_cycles,342857
larache_rx,bench_track_cycles,6400
larache_rx,cell_area_um2,573785
larache_rx,core_area_um2,5.50219e+06
larache_rx,die_area_um2,5.63042e+06
larache_rx,excepted_endpoints,324
larache_rx,exceptions,12
larache_rx,hold_slack_ns,0.127498
larache_rx,max_delays_ns,10
larache_rx,period_ns,10.1725
larache_rx,power_mw,144.115
larache_rx,setup_slack_ns,0.798116
larache_rx,synth_cells,35594
larache_rx,timed_endpoints,52613
larache_rx,wire_length_um,2.27856e+06
larache_rx_counter_clear,bench_search_cycles,342857
larache_rx_counter_clear,bench_track_cycles,6400
larache_rx_counter_clear,cell_area_um2,574761
larache_rx_counter_clear,core_area_um2,5.50219e+06
larache_rx_counter_clear,die_area_um2,5.63042e+06
larache_rx_counter_clear,excepted_endpoints,326
larache_rx_counter_clear,exceptions,12
larache_rx_counter_clear,hold_slack_ns,0.131981
larache_rx_counter_clear,max_delays_ns,10
larache_rx_counter_clear,period_ns,10.1725
larache_rx_counter_clear,power_mw,144.157
larache_rx_counter_clear,setup_slack_ns,0.800036
larache_rx_counter_clear,synth_cells,35681
larache_rx_counter_clear,timed_endpoints,52639
larache_rx_counter_clear,wire_length_um,2.30691e+06
