name,figure,value
svb_slice,bench_gather_bytes_per_cycle,31.238
svb_slice,bench_gather_views_per_cycle,1
svb_slice,bench_payload_bytes_per_cycle,32
svb_slice,bench_views_per_cycle,4
svb_slice,cell_area_um2,4997.46
svb_slice,core_area_um2,13059.8
svb_slice,die_area_um2,13315.2
svb_slice,excepted_endpoints,0
svb_slice,exceptions,5
svb_slice,hold_slack_ns,0.006815
svb_slice,period_ns,0.943
svb_slice,power_mw,22.6709
svb_slice,setup_slack_ns,0.041961
svb_slice,synth_cells,23024
svb_slice,timed_endpoints,54371
svb_slice,wire_length_um,225273
svb_slice_1150,bench_gather_bytes_per_cycle,31.238
svb_slice_1150,bench_gather_views_per_cycle,1
svb_slice_1150,bench_payload_bytes_per_cycle,32
svb_slice_1150,bench_views_per_cycle,4
svb_slice_1150,cell_area_um2,5132.64
svb_slice_1150,core_area_um2,13059.8
svb_slice_1150,die_area_um2,13315.2
svb_slice_1150,excepted_endpoints,0
svb_slice_1150,exceptions,5
svb_slice_1150,hold_slack_ns,0.00709
svb_slice_1150,period_ns,0.87
svb_slice_1150,power_mw,24.5879
svb_slice_1150,setup_slack_ns,0.070845
svb_slice_1150,synth_cells,23248
svb_slice_1150,timed_endpoints,56165
svb_slice_1150,wire_length_um,230740
svb_top,bench_gather_bytes_per_cycle,31.238
svb_top,bench_gather_views_per_cycle,1
svb_top,bench_payload_bytes_per_cycle,32
svb_top,bench_views_per_cycle,4
svb_top,cell_area_um2,9309.77
svb_top,core_area_um2,88380.2
svb_top,die_area_um2,90344.3
svb_top,excepted_endpoints,5865
svb_top,exceptions,18
svb_top,hold_slack_ns,0.008197
svb_top,max_delays_ns,6.826
svb_top,period_ns,0.943
svb_top,power_mw,139.625
svb_top,setup_slack_ns,0.022903
svb_top,synth_cells,43400
svb_top,timed_endpoints,83684
svb_top,wire_length_um,967669
svb_top_1150,bench_gather_bytes_per_cycle,31.238
svb_top_1150,bench_gather_views_per_cycle,1
svb_top_1150,bench_payload_bytes_per_cycle,32
svb_top_1150,bench_views_per_cycle,4
svb_top_1150,cell_area_um2,9308.95
svb_top_1150,core_area_um2,88380.2
svb_top_1150,die_area_um2,90344.3
svb_top_1150,excepted_endpoints,5865
svb_top_1150,exceptions,18
svb_top_1150,hold_slack_ns,0.00823
svb_top_1150,max_delays_ns,6.68
svb_top_1150,period_ns,0.87
svb_top_1150,power_mw,152.209
svb_top_1150,setup_slack_ns,0.025004
svb_top_1150,synth_cells,41845
svb_top_1150,timed_endpoints,83684
svb_top_1150,wire_length_um,994178
svb_top_eco,bench_gather_bytes_per_cycle,31.238
svb_top_eco,bench_gather_views_per_cycle,1
svb_top_eco,bench_payload_bytes_per_cycle,32
svb_top_eco,bench_views_per_cycle,4
svb_top_eco,cell_area_um2,9309.77
svb_top_eco,core_area_um2,88380.2
svb_top_eco,die_area_um2,90344.3
svb_top_eco,excepted_endpoints,5865
svb_top_eco,exceptions,18
svb_top_eco,hold_slack_ns,0.008197
svb_top_eco,max_delays_ns,6.826
svb_top_eco,period_ns,0.943
svb_top_eco,power_mw,139.625
svb_top_eco,setup_slack_ns,0.022903
svb_top_eco,synth_cells,43400
svb_top_eco,timed_endpoints,83684
svb_top_eco,wire_length_um,967669
svb_top_rev2,bench_gather_bytes_per_cycle,31.238
svb_top_rev2,bench_gather_views_per_cycle,1
svb_top_rev2,bench_payload_bytes_per_cycle,32
svb_top_rev2,bench_views_per_cycle,4
svb_top_rev2,cell_area_um2,9390.96
svb_top_rev2,core_area_um2,88380.2
svb_top_rev2,die_area_um2,90344.3
svb_top_rev2,excepted_endpoints,5865
svb_top_rev2,exceptions,18
svb_top_rev2,hold_slack_ns,0.007602
svb_top_rev2,max_delays_ns,6.826
svb_top_rev2,period_ns,0.943
svb_top_rev2,power_mw,140.314
svb_top_rev2,setup_slack_ns,0.03023
svb_top_rev2,synth_cells,43501
svb_top_rev2,timed_endpoints,83684
svb_top_rev2,wire_length_um,981182
