name,figure,value
sandbar_fe,bench_cells_per_cell_time,12
sandbar_fe,bench_cycles,13243
sandbar_fe,bench_workload_end_ns,7667
sandbar_fe,bench_workload_start_ns,1850
sandbar_fe,cell_area_um2,14692.1
sandbar_fe,core_area_um2,52858.9
sandbar_fe,die_area_um2,55041
sandbar_fe,excepted_endpoints,0
sandbar_fe,exceptions,4
sandbar_fe,hold_slack_ns,0.003962
sandbar_fe,period_ns,0.909
sandbar_fe,power_mw,151.123
sandbar_fe,setup_slack_ns,0.029081
sandbar_fe,synth_cells,87470
sandbar_fe,timed_endpoints,82498
sandbar_fe,wire_length_um,883916
