name,figure,value
sandbar_fe,bench_cells_per_cell_time,12
sandbar_fe,bench_circuit_cells_per_cell_time,12
sandbar_fe,bench_cycles,16121
sandbar_fe,bench_workload_end_ns,7755
sandbar_fe,bench_workload_start_ns,1937
sandbar_fe,cell_area_um2,13145.5
sandbar_fe,core_area_um2,52858.9
sandbar_fe,die_area_um2,55041
sandbar_fe,excepted_endpoints,0
sandbar_fe,exceptions,3
sandbar_fe,hold_slack_ns,0.004547
sandbar_fe,period_ns,0.909
sandbar_fe,power_mw,139.691
sandbar_fe,setup_slack_ns,0.043397
sandbar_fe,synth_cells,72480
sandbar_fe,timed_endpoints,84588
sandbar_fe,wire_length_um,857054
sandbar_fe-eco,bench_cells_per_cell_time,12
sandbar_fe-eco,bench_circuit_cells_per_cell_time,12
sandbar_fe-eco,bench_cycles,14491
sandbar_fe-eco,bench_link_off_cells_per_cell_time,11
sandbar_fe-eco,bench_workload_end_ns,7755
sandbar_fe-eco,bench_workload_start_ns,1937
sandbar_fe-eco,cell_area_um2,13167.9
sandbar_fe-eco,core_area_um2,52858.9
sandbar_fe-eco,die_area_um2,55041
sandbar_fe-eco,excepted_endpoints,0
sandbar_fe-eco,exceptions,3
sandbar_fe-eco,hold_slack_ns,0.009942
sandbar_fe-eco,period_ns,0.909
sandbar_fe-eco,power_mw,139.52
sandbar_fe-eco,setup_slack_ns,0.035011
sandbar_fe-eco,synth_cells,73396
sandbar_fe-eco,timed_endpoints,84623
sandbar_fe-eco,wire_length_um,844256
sandbar_fe-reduced,bench_cells_per_cell_time,12
sandbar_fe-reduced,bench_circuit_cells_per_cell_time,12
sandbar_fe-reduced,bench_cycles,16121
sandbar_fe-reduced,bench_workload_end_ns,7755
sandbar_fe-reduced,bench_workload_start_ns,1937
sandbar_fe-reduced,cell_area_um2,13130
sandbar_fe-reduced,core_area_um2,49838.4
sandbar_fe-reduced,die_area_um2,52289
sandbar_fe-reduced,excepted_endpoints,0
sandbar_fe-reduced,exceptions,3
sandbar_fe-reduced,hold_slack_ns,0.004249
sandbar_fe-reduced,period_ns,0.909
sandbar_fe-reduced,power_mw,139.524
sandbar_fe-reduced,setup_slack_ns,0.026455
sandbar_fe-reduced,synth_cells,72480
sandbar_fe-reduced,timed_endpoints,84588
sandbar_fe-reduced,wire_length_um,854791
sandbar_fe-reduced-eco,bench_cells_per_cell_time,12
sandbar_fe-reduced-eco,bench_circuit_cells_per_cell_time,12
sandbar_fe-reduced-eco,bench_cycles,14491
sandbar_fe-reduced-eco,bench_link_off_cells_per_cell_time,11
sandbar_fe-reduced-eco,bench_workload_end_ns,7755
sandbar_fe-reduced-eco,bench_workload_start_ns,1937
sandbar_fe-reduced-eco,cell_area_um2,13282.7
sandbar_fe-reduced-eco,core_area_um2,49838.4
sandbar_fe-reduced-eco,die_area_um2,52289
sandbar_fe-reduced-eco,excepted_endpoints,0
sandbar_fe-reduced-eco,exceptions,3
sandbar_fe-reduced-eco,hold_slack_ns,0.009785
sandbar_fe-reduced-eco,period_ns,0.909
sandbar_fe-reduced-eco,power_mw,139.336
sandbar_fe-reduced-eco,setup_slack_ns,0.04839
sandbar_fe-reduced-eco,synth_cells,73396
sandbar_fe-reduced-eco,timed_endpoints,84623
sandbar_fe-reduced-eco,wire_length_um,858795
