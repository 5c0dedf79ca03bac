name,figure,value
charoite,bench_cluster_cycles,720
charoite,cell_area_um2,9383.72
charoite,core_area_um2,26033.9
charoite,die_area_um2,26750
charoite,excepted_endpoints,202
charoite,exceptions,14
charoite,hold_slack_ns,0.006386
charoite,max_delays_ns,16.25
charoite,period_ns,1.25
charoite,power_mw,75.5586
charoite,setup_slack_ns,0.026597
charoite,synth_cells,48971
charoite,timed_endpoints,55150
charoite,wire_length_um,611687
