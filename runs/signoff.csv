name,figure,value
bohinj_lfs,bench_cycles,22075
bohinj_lfs,bench_throughput_gbps,256
bohinj_lfs,cell_area_um2,9893.43
bohinj_lfs,core_area_um2,58415.6
bohinj_lfs,die_area_um2,60531.5
bohinj_lfs,excepted_endpoints,1674
bohinj_lfs,exceptions,17
bohinj_lfs,hold_slack_ns,0.003014
bohinj_lfs,max_delays_ns,15
bohinj_lfs,period_ns,1
bohinj_lfs,power_mw,182.046
bohinj_lfs,setup_slack_ns,0.000771
bohinj_lfs,synth_cells,46139
bohinj_lfs,timed_endpoints,52266
bohinj_lfs,wire_length_um,921459
