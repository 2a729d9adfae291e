name,figure,value
pyxis_tile,bench_blocks_per_cycle,1
pyxis_tile,bench_cycles,4096
pyxis_tile,bench_error_latency_cycles,3
pyxis_tile,bench_result_latency_cycles,2
pyxis_tile,cell_area_um2,1453.66
pyxis_tile,core_area_um2,2498.43
pyxis_tile,die_area_um2,2725.88
pyxis_tile,excepted_endpoints,0
pyxis_tile,exceptions,2
pyxis_tile,hold_slack_ns,0.007814
pyxis_tile,period_ns,0.941
pyxis_tile,power_mw,5.99649
pyxis_tile,setup_slack_ns,0.040413
pyxis_tile,synth_cells,10642
pyxis_tile,timed_endpoints,2390
pyxis_tile,wire_length_um,47722.1
