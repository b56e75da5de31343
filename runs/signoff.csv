name,figure,value
vsdb,bench_aligned_lmul8_cycles,8
vsdb,bench_commit_to_drain_cycles,12
vsdb,bench_unaligned_lmul8_cycles,9
vsdb,cell_area_um2,9393.51
vsdb,core_area_um2,20295.6
vsdb,die_area_um2,20918.2
vsdb,excepted_endpoints,202
vsdb,exceptions,18
vsdb,hold_slack_ns,0.005646
vsdb,max_delays_ns,1
vsdb,multicycles,19
vsdb,period_ns,1
vsdb,power_mw,118.317
vsdb,setup_slack_ns,0.0255
vsdb,synth_cells,52582
vsdb,timed_endpoints,85810
vsdb,wire_length_um,572264
