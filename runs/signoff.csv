name,figure,value
charoite,bench_cluster_cycles,722
charoite,cell_area_um2,10398.5
charoite,core_area_um2,26033.9
charoite,die_area_um2,26750
charoite,excepted_endpoints,194
charoite,exceptions,14
charoite,hold_slack_ns,0.008592
charoite,max_delays_ns,16.136
charoite,period_ns,1.136
charoite,power_mw,32.9087
charoite,setup_slack_ns,0.022593
charoite,synth_cells,55181
charoite,timed_endpoints,60754
charoite,wire_length_um,666414
