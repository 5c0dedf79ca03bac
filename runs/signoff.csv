name,figure,value
charoite,bench_cluster_cycles,722
charoite,cell_area_um2,10218.9
charoite,core_area_um2,20735.9
charoite,die_area_um2,21375.9
charoite,excepted_endpoints,200
charoite,exceptions,14
charoite,hold_slack_ns,0.008495
charoite,max_delays_ns,16.136
charoite,period_ns,1.136
charoite,power_mw,32.2505
charoite,setup_slack_ns,0.033178
charoite,synth_cells,53556
charoite,timed_endpoints,60760
charoite,wire_length_um,585777
