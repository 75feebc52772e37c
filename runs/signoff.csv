name,figure,value
sgm_engine,bench_cycles,16057
sgm_engine,bench_engine_mpx_per_s,300
sgm_engine,cell_area_um2,5465.36
sgm_engine,core_area_um2,29215
sgm_engine,die_area_um2,166872
sgm_engine,excepted_endpoints,1586
sgm_engine,exceptions,24
sgm_engine,hold_slack_ns,0.012494
sgm_engine,max_delays_ns,1
sgm_engine,multicycles,2
sgm_engine,period_ns,10
sgm_engine,power_mw,339.686
sgm_engine,setup_slack_ns,0.070439
sgm_engine,synth_cells,28388
sgm_engine,timed_endpoints,31624
sgm_engine,wire_length_um,272018
sgm_engine_eco1,bench_cycles,16057
sgm_engine_eco1,bench_engine_mpx_per_s,300
sgm_engine_eco1,cell_area_um2,5465.52
sgm_engine_eco1,core_area_um2,29215
sgm_engine_eco1,die_area_um2,166872
sgm_engine_eco1,excepted_endpoints,1589
sgm_engine_eco1,exceptions,25
sgm_engine_eco1,hold_slack_ns,0.012494
sgm_engine_eco1,max_delays_ns,1
sgm_engine_eco1,multicycles,2
sgm_engine_eco1,period_ns,10
sgm_engine_eco1,power_mw,339.686
sgm_engine_eco1,setup_slack_ns,0.07044
sgm_engine_eco1,synth_cells,28401
sgm_engine_eco1,timed_endpoints,31625
sgm_engine_eco1,wire_length_um,272036
sgm_engine_eco2,bench_cycles,16057
sgm_engine_eco2,bench_engine_mpx_per_s,300
sgm_engine_eco2,cell_area_um2,5519.92
sgm_engine_eco2,core_area_um2,29215
sgm_engine_eco2,die_area_um2,166872
sgm_engine_eco2,excepted_endpoints,1590
sgm_engine_eco2,exceptions,25
sgm_engine_eco2,hold_slack_ns,0.012494
sgm_engine_eco2,max_delays_ns,1
sgm_engine_eco2,multicycles,2
sgm_engine_eco2,period_ns,10
sgm_engine_eco2,power_mw,339.695
sgm_engine_eco2,setup_slack_ns,0.070409
sgm_engine_eco2,synth_cells,28427
sgm_engine_eco2,timed_endpoints,31628
sgm_engine_eco2,wire_length_um,272747
sgm_engine_r14,bench_cycles,16061
sgm_engine_r14,bench_engine_mpx_per_s,300
sgm_engine_r14,cell_area_um2,5585.95
sgm_engine_r14,core_area_um2,29215
sgm_engine_r14,die_area_um2,166872
sgm_engine_r14,excepted_endpoints,1763
sgm_engine_r14,exceptions,24
sgm_engine_r14,hold_slack_ns,0.012504
sgm_engine_r14,max_delays_ns,1
sgm_engine_r14,multicycles,2
sgm_engine_r14,period_ns,10
sgm_engine_r14,power_mw,339.883
sgm_engine_r14,setup_slack_ns,0.064374
sgm_engine_r14,synth_cells,28979
sgm_engine_r14,timed_endpoints,32329
sgm_engine_r14,wire_length_um,274112
sgm_engine_spares,bench_cycles,16057
sgm_engine_spares,bench_engine_mpx_per_s,300
sgm_engine_spares,cell_area_um2,5519.92
sgm_engine_spares,core_area_um2,29215
sgm_engine_spares,die_area_um2,166872
sgm_engine_spares,excepted_endpoints,1589
sgm_engine_spares,exceptions,25
sgm_engine_spares,hold_slack_ns,0.012494
sgm_engine_spares,max_delays_ns,1
sgm_engine_spares,multicycles,2
sgm_engine_spares,period_ns,10
sgm_engine_spares,power_mw,339.689
sgm_engine_spares,setup_slack_ns,0.070436
sgm_engine_spares,synth_cells,28401
sgm_engine_spares,timed_endpoints,31625
sgm_engine_spares,wire_length_um,272252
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
sgm_part_spares,bench_cycles,15566
sgm_part_spares,bench_tile_mpx_per_s,100
sgm_part_spares,cell_area_um2,7866.95
sgm_part_spares,core_area_um2,31396.6
sgm_part_spares,die_area_um2,32170
sgm_part_spares,excepted_endpoints,0
sgm_part_spares,exceptions,2
sgm_part_spares,hold_slack_ns,0.012319
sgm_part_spares,period_ns,1
sgm_part_spares,power_mw,81.7024
sgm_part_spares,setup_slack_ns,0.113386
sgm_part_spares,synth_cells,42383
sgm_part_spares,timed_endpoints,47576
sgm_part_spares,wire_length_um,326978
