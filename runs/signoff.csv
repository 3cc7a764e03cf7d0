name,figure,value
opstage,bench_aaaa_tile_cycles,128
opstage,bench_acc_tile_cycles,256
opstage,bench_bbb_tile_cycles,128
opstage,bench_cycles,1804
opstage,bench_mbist_cycles,2764
opstage,bench_operand_latency,12
opstage,bench_operand_latency_a,10
opstage,bench_operand_latency_b,12
opstage,bench_tile_cycles,128
opstage,cell_area_um2,21189.1
opstage,core_area_um2,244809
opstage,die_area_um2,244809
opstage,excepted_endpoints,5036
opstage,exceptions,13
opstage,hold_slack_ns,0.001632
opstage,max_delays_ns,10.7407
opstage,period_ns,0.7407
opstage,power_mw,909.101
opstage,setup_slack_ns,0.003227
opstage,synth_cells,61996
opstage,timed_endpoints,219240
opstage,wire_length_um,1.51332e+06
opstage_slice,bench_aaaa_tile_cycles,128
opstage_slice,bench_acc_tile_cycles,256
opstage_slice,bench_bbb_tile_cycles,128
opstage_slice,bench_cycles,1804
opstage_slice,bench_mbist_cycles,2764
opstage_slice,bench_operand_latency,12
opstage_slice,bench_operand_latency_a,10
opstage_slice,bench_operand_latency_b,12
opstage_slice,bench_tile_cycles,128
opstage_slice,cell_area_um2,9133.57
opstage_slice,core_area_um2,23679.2
opstage_slice,die_area_um2,23679.2
opstage_slice,excepted_endpoints,416
opstage_slice,exceptions,5
opstage_slice,hold_slack_ns,0.010252
opstage_slice,max_delays_ns,10
opstage_slice,period_ns,0.7407
opstage_slice,power_mw,105.413
opstage_slice,setup_slack_ns,0.043516
opstage_slice,synth_cells,48471
opstage_slice,timed_endpoints,86238
opstage_slice,wire_length_um,450149
