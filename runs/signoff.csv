name,figure,value
sgm_part,bench_cycles,15566
sgm_part,bench_tile_mpx_per_s,100
sgm_part,cell_area_um2,7815.2
sgm_part,core_area_um2,31396.6
sgm_part,die_area_um2,32170
sgm_part,excepted_endpoints,0
sgm_part,exceptions,2
sgm_part,hold_slack_ns,0.012319
sgm_part,period_ns,1
sgm_part,power_mw,81.7018
sgm_part,setup_slack_ns,0.113379
sgm_part,synth_cells,42383
sgm_part,timed_endpoints,47576
sgm_part,wire_length_um,326728
