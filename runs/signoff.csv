name,figure,value
charoite,bench_cluster_cycles,722
charoite,cell_area_um2,10376.8
charoite,core_area_um2,26033.9
charoite,die_area_um2,26750
charoite,excepted_endpoints,198
charoite,exceptions,14
charoite,hold_slack_ns,0.008275
charoite,max_delays_ns,16.25
charoite,period_ns,1.25
charoite,power_mw,32.6041
charoite,setup_slack_ns,0.033567
charoite,synth_cells,53342
charoite,timed_endpoints,60756
charoite,wire_length_um,661259
