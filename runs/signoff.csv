name,figure,value
ce_slice,bench_alternate_gbps,517.4
ce_slice,bench_compress_gbps,518.9
ce_slice,bench_cycles,5783
ce_slice,bench_expand_gbps,518.9
ce_slice,bench_expand_miss_gbps,518.9
ce_slice,bench_idle_end_ns,4279.1
ce_slice,bench_idle_start_ns,2279.1
ce_slice,bench_incompressible_expand_gbps,512.6
ce_slice,bench_incompressible_gbps,511.5
ce_slice,bench_load_end_ns,1826
ce_slice,bench_load_start_ns,371.9
ce_slice,cell_area_um2,12086.6
ce_slice,core_area_um2,34569.3
ce_slice,die_area_um2,35394.6
ce_slice,excepted_endpoints,308
ce_slice,exceptions,10
ce_slice,hold_slack_ns,0.008858
ce_slice,max_delays_ns,0.74
ce_slice,period_ns,0.74
ce_slice,power_mw,104.349
ce_slice,setup_slack_ns,0.028297
ce_slice,synth_cells,66803
ce_slice,timed_endpoints,80354
ce_slice,wire_length_um,764341
ce_slice_eco,bench_alternate_gbps,517.4
ce_slice_eco,bench_compress_gbps,518.9
ce_slice_eco,bench_cycles,5783
ce_slice_eco,bench_expand_gbps,518.9
ce_slice_eco,bench_expand_miss_gbps,518.9
ce_slice_eco,bench_idle_end_ns,4279.1
ce_slice_eco,bench_idle_start_ns,2279.1
ce_slice_eco,bench_incompressible_expand_gbps,512.6
ce_slice_eco,bench_incompressible_gbps,511.5
ce_slice_eco,bench_load_end_ns,1826
ce_slice_eco,bench_load_start_ns,371.9
ce_slice_eco,cell_area_um2,12111.8
ce_slice_eco,core_area_um2,34569.3
ce_slice_eco,die_area_um2,35394.6
ce_slice_eco,excepted_endpoints,308
ce_slice_eco,exceptions,10
ce_slice_eco,hold_slack_ns,0.008858
ce_slice_eco,max_delays_ns,0.74
ce_slice_eco,period_ns,0.74
ce_slice_eco,power_mw,104.364
ce_slice_eco,setup_slack_ns,0.018242
ce_slice_eco,synth_cells,66969
ce_slice_eco,timed_endpoints,80354
ce_slice_eco,wire_length_um,772638
ce_top,bench_alternate_gbps,517.4
ce_top,bench_compress_gbps,518.9
ce_top,bench_cycles,5783
ce_top,bench_expand_gbps,518.9
ce_top,bench_expand_miss_gbps,518.9
ce_top,bench_idle_end_ns,4279.1
ce_top,bench_idle_start_ns,2279.1
ce_top,bench_incompressible_expand_gbps,512.6
ce_top,bench_incompressible_gbps,511.5
ce_top,bench_load_end_ns,1826
ce_top,bench_load_start_ns,371.9
ce_top,cell_area_um2,5528.98
ce_top,core_area_um2,266303
ce_top,die_area_um2,269128
ce_top,excepted_endpoints,420
ce_top,exceptions,20
ce_top,hold_slack_ns,0.004752
ce_top,max_delays_ns,0.74
ce_top,period_ns,0.74
ce_top,power_mw,639.909
ce_top,setup_slack_ns,0.007033
ce_top,synth_cells,18974
ce_top,timed_endpoints,42378
ce_top,wire_length_um,436341
ce_top_eco,bench_alternate_gbps,517.4
ce_top_eco,bench_compress_gbps,518.9
ce_top_eco,bench_cycles,5783
ce_top_eco,bench_expand_gbps,518.9
ce_top_eco,bench_expand_miss_gbps,518.9
ce_top_eco,bench_idle_end_ns,4279.1
ce_top_eco,bench_idle_start_ns,2279.1
ce_top_eco,bench_incompressible_expand_gbps,512.6
ce_top_eco,bench_incompressible_gbps,511.5
ce_top_eco,bench_load_end_ns,1826
ce_top_eco,bench_load_start_ns,371.9
ce_top_eco,cell_area_um2,5528.98
ce_top_eco,core_area_um2,266303
ce_top_eco,die_area_um2,269128
ce_top_eco,excepted_endpoints,420
ce_top_eco,exceptions,20
ce_top_eco,hold_slack_ns,0.004752
ce_top_eco,max_delays_ns,0.74
ce_top_eco,period_ns,0.74
ce_top_eco,power_mw,640.001
ce_top_eco,setup_slack_ns,0.007033
ce_top_eco,synth_cells,18974
ce_top_eco,timed_endpoints,42378
ce_top_eco,wire_length_um,436341
