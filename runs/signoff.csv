name,figure,value
larache_rx,bench_search_cycles,342857
larache_rx,bench_track_cycles,6400
larache_rx,cell_area_um2,544795
larache_rx,core_area_um2,5.50219e+06
larache_rx,die_area_um2,5.63042e+06
larache_rx,excepted_endpoints,327
larache_rx,exceptions,12
larache_rx,hold_slack_ns,0.109104
larache_rx,max_delays_ns,30
larache_rx,period_ns,10.1725
larache_rx,power_mw,87.9655
larache_rx,setup_slack_ns,0.359861
larache_rx,synth_cells,35358
larache_rx,timed_endpoints,54812
larache_rx,wire_length_um,2.27321e+06
larache_rx_slip_clear,bench_search_cycles,342857
larache_rx_slip_clear,bench_track_cycles,6400
larache_rx_slip_clear,cell_area_um2,553662
larache_rx_slip_clear,core_area_um2,5.50219e+06
larache_rx_slip_clear,die_area_um2,5.63042e+06
larache_rx_slip_clear,excepted_endpoints,326
larache_rx_slip_clear,exceptions,12
larache_rx_slip_clear,hold_slack_ns,0.105752
larache_rx_slip_clear,max_delays_ns,10
larache_rx_slip_clear,period_ns,10.1725
larache_rx_slip_clear,power_mw,88.3696
larache_rx_slip_clear,setup_slack_ns,0.511271
larache_rx_slip_clear,synth_cells,35534
larache_rx_slip_clear,timed_endpoints,43699
larache_rx_slip_clear,wire_length_um,2.28727e+06
