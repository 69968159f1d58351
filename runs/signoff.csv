name,figure,value
rpe,bench_cycles,20213
rpe,bench_lookup_to_aw_cycles,10
rpe,bench_mbist_cycles,20637
rpe,bench_placed_bytes_per_kcycle,32000
rpe,bench_placed_bytes_per_kcycle_1460,30801
rpe,bench_placed_bytes_per_kcycle_64,14222
rpe,bench_tlast_to_aw_cycles,14
rpe,bench_workload_from_ns,6107
rpe,bench_workload_to_ns,8516
rpe,cell_area_um2,14672.5
rpe,core_area_um2,61837.9
rpe,die_area_um2,64497.3
rpe,excepted_endpoints,1496
rpe,exceptions,25
rpe,hold_slack_ns,0.00915
rpe,max_delays_ns,0.941
rpe,period_ns,0.941
rpe,power_mw,106.56
rpe,setup_slack_ns,0.007276
rpe,synth_cells,96274
rpe,timed_endpoints,144233
rpe,wire_length_um,820450
