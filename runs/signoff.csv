name,figure,value
ctr_slice,bench_cycles,38642
ctr_slice,bench_epoch_change_stall_cycles,732
ctr_slice,bench_held_stream_events_per_cycle,2
ctr_slice,bench_hot_events_per_cycle,2
ctr_slice,bench_rotation_events_per_cycle,2
ctr_slice,bench_slice_events_per_cycle,2
ctr_slice,cell_area_um2,21096.6
ctr_slice,core_area_um2,38664.1
ctr_slice,die_area_um2,39092.2
ctr_slice,excepted_endpoints,3362
ctr_slice,exceptions,7
ctr_slice,hold_slack_ns,0.008257
ctr_slice,max_delays_ns,10.6896
ctr_slice,period_ns,0.6896
ctr_slice,power_mw,220.156
ctr_slice,setup_slack_ns,0.009128
ctr_slice,synth_cells,108853
ctr_slice,timed_endpoints,116920
ctr_slice,wire_length_um,1.02593e+06
kerrera_ctr,bench_cycles,38642
kerrera_ctr,bench_epoch_change_stall_cycles,732
kerrera_ctr,bench_held_stream_events_per_cycle,2
kerrera_ctr,bench_hot_events_per_cycle,2
kerrera_ctr,bench_rotation_events_per_cycle,2
kerrera_ctr,bench_slice_events_per_cycle,2
