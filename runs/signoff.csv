name,figure,value
rca_slice,bench_close_walk_ntf_per_cycle,7.9964
rca_slice,bench_egress_half_records_per_cycle,2
rca_slice,bench_random_ntf_per_cycle,8
rca_slice,bench_revoke_walk_ntf_per_cycle,7.9897
rca_slice,bench_stream_ntf_per_cycle,8
rca_slice,cell_area_um2,5193.67
rca_slice,core_area_um2,25585.6
rca_slice,die_area_um2,26555.4
rca_slice,excepted_endpoints,0
rca_slice,exceptions,4
rca_slice,hold_slack_ns,0.012649
rca_slice,period_ns,0.8333
rca_slice,power_mw,62.7623
rca_slice,setup_slack_ns,0.027327
rca_slice,synth_cells,27680
rca_slice,timed_endpoints,29360
rca_slice,wire_length_um,297951
rca_slice_1300,bench_close_walk_ntf_per_cycle,7.9976
rca_slice_1300,bench_egress_half_records_per_cycle,2
rca_slice_1300,bench_random_ntf_per_cycle,8
rca_slice_1300,bench_revoke_walk_ntf_per_cycle,7.9901
rca_slice_1300,bench_stream_ntf_per_cycle,8
rca_slice_1300,cell_area_um2,5336.09
rca_slice_1300,core_area_um2,25585.6
rca_slice_1300,die_area_um2,26555.4
rca_slice_1300,excepted_endpoints,0
rca_slice_1300,exceptions,4
rca_slice_1300,hold_slack_ns,0.009049
rca_slice_1300,period_ns,0.7692
rca_slice_1300,power_mw,68.1521
rca_slice_1300,setup_slack_ns,0.011354
rca_slice_1300,synth_cells,27876
rca_slice_1300,timed_endpoints,29360
rca_slice_1300,wire_length_um,335011
rca_slice_b2,bench_close_walk_ntf_per_cycle,5.7453
rca_slice_b2,bench_egress_half_records_per_cycle,2
rca_slice_b2,bench_random_ntf_per_cycle,7.3735
rca_slice_b2,bench_revoke_walk_ntf_per_cycle,5.7106
rca_slice_b2,bench_stream_ntf_per_cycle,8
rca_slice_b2,cell_area_um2,3648.06
rca_slice_b2,core_area_um2,14440.9
rca_slice_b2,die_area_um2,15053.7
rca_slice_b2,excepted_endpoints,0
rca_slice_b2,exceptions,4
rca_slice_b2,hold_slack_ns,0.005793
rca_slice_b2,period_ns,0.8333
rca_slice_b2,power_mw,32.1654
rca_slice_b2,setup_slack_ns,0.057595
rca_slice_b2,synth_cells,20030
rca_slice_b2,timed_endpoints,20648
rca_slice_b2,wire_length_um,183232
rca_top,bench_close_walk_ntf_per_cycle,7.9964
rca_top,bench_egress_half_records_per_cycle,2
rca_top,bench_random_ntf_per_cycle,8
rca_top,bench_revoke_walk_ntf_per_cycle,7.9897
rca_top,bench_stream_ntf_per_cycle,8
rca_top,cell_area_um2,5319.95
rca_top,core_area_um2,293412
rca_top,die_area_um2,295783
rca_top,excepted_endpoints,228
rca_top,exceptions,16
rca_top,hold_slack_ns,0.011863
rca_top,max_delays_ns,14.1663
rca_top,period_ns,0.8333
rca_top,power_mw,511.414
rca_top,setup_slack_ns,0.042284
rca_top,synth_cells,26314
rca_top,timed_endpoints,30766
rca_top,wire_length_um,569173
rca_top_1300,bench_close_walk_ntf_per_cycle,7.9976
rca_top_1300,bench_egress_half_records_per_cycle,2
rca_top_1300,bench_random_ntf_per_cycle,8
rca_top_1300,bench_revoke_walk_ntf_per_cycle,7.9901
rca_top_1300,bench_stream_ntf_per_cycle,8
rca_top_1300,cell_area_um2,5479.28
rca_top_1300,core_area_um2,293412
rca_top_1300,die_area_um2,295783
rca_top_1300,excepted_endpoints,228
rca_top_1300,exceptions,16
rca_top_1300,hold_slack_ns,0.012406
rca_top_1300,max_delays_ns,14.1022
rca_top_1300,period_ns,0.7692
rca_top_1300,power_mw,555.412
rca_top_1300,setup_slack_ns,0.019726
rca_top_1300,synth_cells,26393
rca_top_1300,timed_endpoints,30766
rca_top_1300,wire_length_um,565428
rca_top_b2,bench_close_walk_ntf_per_cycle,5.7453
rca_top_b2,bench_egress_half_records_per_cycle,2
rca_top_b2,bench_random_ntf_per_cycle,7.3735
rca_top_b2,bench_revoke_walk_ntf_per_cycle,5.7106
rca_top_b2,bench_stream_ntf_per_cycle,8
rca_top_b2,cell_area_um2,5684.2
rca_top_b2,core_area_um2,189495
rca_top_b2,die_area_um2,191509
rca_top_b2,excepted_endpoints,228
rca_top_b2,exceptions,16
rca_top_b2,hold_slack_ns,0.012008
rca_top_b2,max_delays_ns,14.1663
rca_top_b2,period_ns,0.8333
rca_top_b2,power_mw,266.238
rca_top_b2,setup_slack_ns,0.007961
rca_top_b2,synth_cells,26185
rca_top_b2,timed_endpoints,30766
rca_top_b2,wire_length_um,569625
rca_top_eco,bench_close_walk_ntf_per_cycle,7.9964
rca_top_eco,bench_egress_half_records_per_cycle,2
rca_top_eco,bench_random_ntf_per_cycle,8
rca_top_eco,bench_revoke_walk_ntf_per_cycle,7.9897
rca_top_eco,bench_stream_ntf_per_cycle,8
rca_top_eco,cell_area_um2,5319.95
rca_top_eco,core_area_um2,293412
rca_top_eco,die_area_um2,295783
rca_top_eco,disturbed_cells,135
rca_top_eco,disturbed_share,0.00405418
rca_top_eco,excepted_endpoints,228
rca_top_eco,exceptions,16
rca_top_eco,hold_slack_ns,0.011863
rca_top_eco,max_delays_ns,14.1663
rca_top_eco,period_ns,0.8333
rca_top_eco,power_mw,511.394
rca_top_eco,setup_slack_ns,0.027769
rca_top_eco,synth_cells,26314
rca_top_eco,timed_endpoints,30766
rca_top_eco,wire_length_um,569997
