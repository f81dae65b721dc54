name,figure,value
gab_drain,bench_axi_longest_access_cycles,100
gab_drain,bench_cycles,5764
gab_drain,bench_flits_per_cycle,1
gab_drain,bench_fp32_per_cycle,32.019
gab_drain,bench_lanes,8
gab_drain,bench_longest_grant_cycles,0
gab_drain,bench_same_word_beats_per_cycle,0.5
gab_drain,bench_shared_slice_cycles_per_drain,21.3
gab_drain,bench_workload_end_ns,6430.6
gab_drain,bench_workload_start_ns,2680.6
gab_drain,cell_area_um2,5332.3
gab_drain,core_area_um2,14931.1
gab_drain,die_area_um2,15467.4
gab_drain,excepted_endpoints,0
gab_drain,exceptions,2
gab_drain,hold_slack_ns,0.013189
gab_drain,period_ns,1.25
gab_drain,power_mw,14.3801
gab_drain,setup_slack_ns,0.017784
gab_drain,synth_cells,32531
gab_drain,timed_endpoints,21236
gab_drain,wire_length_um,373630
gab_slice,bench_cycles,3000
gab_slice,cell_area_um2,2542.2
gab_slice,core_area_um2,8744.5
gab_slice,die_area_um2,9183.77
gab_slice,excepted_endpoints,0
gab_slice,exceptions,2
gab_slice,hold_slack_ns,0.007347
gab_slice,period_ns,1.25
gab_slice,power_mw,54.0563
gab_slice,setup_slack_ns,0.020743
gab_slice,synth_cells,20652
gab_slice,timed_endpoints,7090
gab_slice,wire_length_um,149821
gab_tile,bench_axi_longest_access_cycles,100
gab_tile,bench_cycles,5764
gab_tile,bench_flits_per_cycle,1
gab_tile,bench_fp32_per_cycle,32.019
gab_tile,bench_lanes,8
gab_tile,bench_longest_grant_cycles,0
gab_tile,bench_same_word_beats_per_cycle,0.5
gab_tile,bench_shared_slice_cycles_per_drain,21.3
gab_tile,bench_workload_end_ns,6430.6
gab_tile,bench_workload_start_ns,2680.6
gab_tile,cell_area_um2,2256.74
gab_tile,core_area_um2,116990
gab_tile,die_area_um2,118514
gab_tile,excepted_endpoints,0
gab_tile,exceptions,2
gab_tile,hold_slack_ns,0.020551
gab_tile,period_ns,1.25
gab_tile,power_mw,236.175
gab_tile,setup_slack_ns,0.004422
gab_tile,synth_cells,7984
gab_tile,throughput_ratio,1.00059
gab_tile,timed_endpoints,10180
gab_tile,wire_length_um,378515
