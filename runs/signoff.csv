name,figure,value
pyxis_tile,bench_blocks_per_cycle,1
pyxis_tile,bench_cycles,4096
pyxis_tile,bench_error_latency_cycles,3
pyxis_tile,bench_result_latency_cycles,2
pyxis_tile,cell_area_um2,1455.1
pyxis_tile,core_area_um2,2498.43
pyxis_tile,die_area_um2,2725.88
pyxis_tile,excepted_endpoints,0
pyxis_tile,exceptions,2
pyxis_tile,hold_slack_ns,0.01472
pyxis_tile,period_ns,0.941
pyxis_tile,power_mw,6.00441
pyxis_tile,setup_slack_ns,0.022237
pyxis_tile,synth_cells,10642
pyxis_tile,timed_endpoints,2390
pyxis_tile,wire_length_um,48732
pyxis_tr,bench_cycles,4483
pyxis_tr,bench_latency_cycles,6
pyxis_tr,bench_latency_spread_cycles,0
pyxis_tr,bench_recall_cycles,6
pyxis_tr,bench_samples_per_cycle,32
pyxis_tr,cell_area_um2,6840.89
pyxis_tr,core_area_um2,83032.8
pyxis_tr,die_area_um2,84341.9
pyxis_tr,excepted_endpoints,308
pyxis_tr,exceptions,10
pyxis_tr,hold_slack_ns,0.005853
pyxis_tr,latency_spread_between_runs,0
pyxis_tr,max_delays_ns,13.441
pyxis_tr,period_ns,0.941
pyxis_tr,power_mw,136.399
pyxis_tr,setup_slack_ns,0.00827
pyxis_tr,synth_cells,33579
pyxis_tr,timed_endpoints,34069
pyxis_tr,wire_length_um,817695
