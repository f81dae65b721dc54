name,figure,value
gab_slice,bench_cycles,3000
gab_slice,cell_area_um2,2558.57
gab_slice,core_area_um2,8744.5
gab_slice,die_area_um2,9183.77
gab_slice,excepted_endpoints,0
gab_slice,exceptions,2
gab_slice,hold_slack_ns,0.010866
gab_slice,period_ns,1.25
gab_slice,power_mw,54.1584
gab_slice,setup_slack_ns,0.033185
gab_slice,synth_cells,20652
gab_slice,timed_endpoints,7090
gab_slice,wire_length_um,150632
