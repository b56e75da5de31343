name,figure,value
vsdb,bench_aligned_lmul8_cycles,8
vsdb,bench_commit_to_drain_cycles,12
vsdb,bench_unaligned_lmul8_cycles,9
vsdb,cell_area_um2,9003.97
vsdb,core_area_um2,20295.6
vsdb,die_area_um2,20918.2
vsdb,excepted_endpoints,68
vsdb,exceptions,14
vsdb,hold_slack_ns,-0.357831
vsdb,max_delays_ns,1
vsdb,period_ns,1
vsdb,power_mw,113.369
vsdb,setup_slack_ns,0.001616
vsdb,synth_cells,50728
vsdb,timed_endpoints,85582
vsdb,wire_length_um,546445
