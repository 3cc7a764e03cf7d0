name,figure,value
opstage_slice,bench_aaaa_tile_cycles,128
opstage_slice,bench_acc_tile_cycles,256
opstage_slice,bench_bbb_tile_cycles,130
opstage_slice,bench_cycles,1803
opstage_slice,bench_mbist_cycles,2708
opstage_slice,bench_operand_latency,12
opstage_slice,bench_tile_cycles,128
opstage_slice,cell_area_um2,8644.64
opstage_slice,core_area_um2,23679.2
opstage_slice,die_area_um2,23679.2
opstage_slice,excepted_endpoints,416
opstage_slice,exceptions,5
opstage_slice,hold_slack_ns,0.009753
opstage_slice,max_delays_ns,10
opstage_slice,period_ns,0.7407
opstage_slice,power_mw,103.991
opstage_slice,setup_slack_ns,0.041825
opstage_slice,synth_cells,42391
opstage_slice,timed_endpoints,83862
opstage_slice,wire_length_um,415196
