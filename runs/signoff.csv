name,figure,value
vsdb,bench_aligned_lmul8_cycles,8
vsdb,bench_commit_to_drain_cycles,12
vsdb,bench_unaligned_lmul8_cycles,9
vsdb,cell_area_um2,9452.24
vsdb,core_area_um2,20295.6
vsdb,die_area_um2,20918.2
vsdb,excepted_endpoints,84
vsdb,exceptions,16
vsdb,hold_slack_ns,1.1e-05
vsdb,max_delays_ns,1
vsdb,period_ns,1
vsdb,power_mw,118.672
vsdb,setup_slack_ns,-0.105201
vsdb,synth_cells,52577
vsdb,timed_endpoints,85809
vsdb,wire_length_um,582706
