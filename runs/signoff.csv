name,figure,value
charoite,bench_cluster_cycles,720
charoite,cell_area_um2,9382.26
charoite,core_area_um2,26033.9
charoite,die_area_um2,26750
charoite,excepted_endpoints,202
charoite,exceptions,14
charoite,hold_slack_ns,0.006244
charoite,max_delays_ns,16.25
charoite,period_ns,1.25
charoite,power_mw,74.7261
charoite,setup_slack_ns,0.029588
charoite,synth_cells,48971
charoite,timed_endpoints,55150
charoite,wire_length_um,617787
