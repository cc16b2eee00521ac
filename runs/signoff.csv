name,figure,value
ctr_slice,bench_byte_burst_events_per_cycle,2
ctr_slice,bench_byte_burst_stalled_cycles,0
ctr_slice,bench_cycles,38642
ctr_slice,bench_epoch_change_stall_cycles,732
ctr_slice,bench_held_stream_events_per_cycle,2
ctr_slice,bench_hot_events_per_cycle,2
ctr_slice,bench_rotation_events_per_cycle,2
ctr_slice,bench_slice_events_per_cycle,2
ctr_slice,bench_stall_every_entry,1139
ctr_slice,bench_stall_net_collide,647
ctr_slice,bench_stall_net_collide_raw,5355
ctr_slice,cell_area_um2,21202.2
ctr_slice,core_area_um2,38675.8
ctr_slice,die_area_um2,39104.1
ctr_slice,excepted_endpoints,3360
ctr_slice,exceptions,8
ctr_slice,hold_slack_ns,0.002298
ctr_slice,max_delays_ns,13.362
ctr_slice,period_ns,0.6896
ctr_slice,power_mw,218.569
ctr_slice,setup_slack_ns,0.003197
ctr_slice,synth_cells,110276
ctr_slice,timed_endpoints,117107
ctr_slice,wire_length_um,1.033e+06
kerrera_ctr,bench_byte_burst_events_per_cycle,2
kerrera_ctr,bench_byte_burst_stalled_cycles,0
kerrera_ctr,bench_cycles,38642
kerrera_ctr,bench_epoch_change_stall_cycles,732
kerrera_ctr,bench_held_stream_events_per_cycle,2
kerrera_ctr,bench_hot_events_per_cycle,2
kerrera_ctr,bench_rotation_events_per_cycle,2
kerrera_ctr,bench_slice_events_per_cycle,2
kerrera_ctr,bench_stall_every_entry,1139
kerrera_ctr,bench_stall_net_collide,647
kerrera_ctr,bench_stall_net_collide_raw,5355
kerrera_ctr,cell_area_um2,19011.6
kerrera_ctr,core_area_um2,285768
kerrera_ctr,die_area_um2,286994
kerrera_ctr,die_aspect_ratio,2
kerrera_ctr,excepted_endpoints,4764
kerrera_ctr,exceptions,15
kerrera_ctr,hold_slack_ns,0.007241
kerrera_ctr,max_delays_ns,14.6896
kerrera_ctr,period_ns,0.6896
kerrera_ctr,power_mw,968.502
kerrera_ctr,setup_slack_ns,0.003026
kerrera_ctr,synth_cells,88361
kerrera_ctr,timed_endpoints,101333
kerrera_ctr,wire_length_um,1.82174e+06
