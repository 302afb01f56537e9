name,figure,value
carpo_iqc,bench_latency_cycles,10
carpo_iqc,bench_samples_per_cycle,32
carpo_iqc,bench_shift_from_ns,116
carpo_iqc,bench_shift_to_ns,1717
carpo_iqc,bench_stream_from_ns,209.4
carpo_iqc,bench_stream_to_ns,1133
carpo_iqc,cell_area_um2,5087.69
carpo_iqc,core_area_um2,115513
carpo_iqc,die_area_um2,117051
carpo_iqc,excepted_endpoints,870
carpo_iqc,exceptions,18
carpo_iqc,hold_slack_ns,0.013308
carpo_iqc,max_delays_ns,1.3335
carpo_iqc,period_ns,0.889
carpo_iqc,power_mw,123.965
carpo_iqc,setup_slack_ns,0
carpo_iqc,synth_cells,25008
carpo_iqc,timed_endpoints,58902
carpo_iqc,wire_length_um,437502
carpo_iqc-eco,bench_latency_cycles,10
carpo_iqc-eco,bench_samples_per_cycle,32
carpo_iqc-eco,bench_shift_from_ns,116
carpo_iqc-eco,bench_shift_to_ns,1717
carpo_iqc-eco,cell_area_um2,5998.55
carpo_iqc-eco,core_area_um2,115513
carpo_iqc-eco,die_area_um2,117051
carpo_iqc-eco,excepted_endpoints,572
carpo_iqc-eco,exceptions,18
carpo_iqc-eco,hold_slack_ns,0.011654
carpo_iqc-eco,max_delays_ns,0.889
carpo_iqc-eco,period_ns,0.889
carpo_iqc-eco,power_mw,102.964
carpo_iqc-eco,setup_slack_ns,0
carpo_iqc-eco,synth_cells,24707
carpo_iqc-eco,timed_endpoints,58630
carpo_iqc-eco,wire_length_um,496092
carpo_iqc_1200,bench_latency_cycles,10
carpo_iqc_1200,bench_samples_per_cycle,32
carpo_iqc_1200,bench_shift_from_ns,116
carpo_iqc_1200,bench_shift_to_ns,1717
carpo_iqc_1200,bench_stream_from_ns,202.8
carpo_iqc_1200,bench_stream_to_ns,1068.3
carpo_iqc_1200,cell_area_um2,5087.69
carpo_iqc_1200,core_area_um2,115513
carpo_iqc_1200,die_area_um2,117051
carpo_iqc_1200,excepted_endpoints,870
carpo_iqc_1200,exceptions,18
carpo_iqc_1200,hold_slack_ns,0.013308
carpo_iqc_1200,max_delays_ns,1.2495
carpo_iqc_1200,period_ns,0.833
carpo_iqc_1200,power_mw,131.841
carpo_iqc_1200,setup_slack_ns,0
carpo_iqc_1200,synth_cells,25008
carpo_iqc_1200,timed_endpoints,58902
carpo_iqc_1200,wire_length_um,437502
iqc_slice,bench_latency_cycles,10
iqc_slice,bench_samples_per_cycle,32
iqc_slice,bench_shift_from_ns,116
iqc_slice,bench_shift_to_ns,1717
iqc_slice,bench_stream_from_ns,209.4
iqc_slice,bench_stream_to_ns,1133
iqc_slice,cell_area_um2,3104.91
iqc_slice,core_area_um2,9356.16
iqc_slice,die_area_um2,9878.08
iqc_slice,excepted_endpoints,0
iqc_slice,exceptions,5
iqc_slice,hold_slack_ns,0.010191
iqc_slice,period_ns,0.889
iqc_slice,power_mw,12.6149
iqc_slice,setup_slack_ns,0.074096
iqc_slice,synth_cells,18680
iqc_slice,timed_endpoints,22720
iqc_slice,wire_length_um,142851
iqc_slice_1200,bench_latency_cycles,10
iqc_slice_1200,bench_samples_per_cycle,32
iqc_slice_1200,bench_shift_from_ns,116
iqc_slice_1200,bench_shift_to_ns,1717
iqc_slice_1200,bench_stream_from_ns,202.8
iqc_slice_1200,bench_stream_to_ns,1068.3
iqc_slice_1200,cell_area_um2,3104.91
iqc_slice_1200,core_area_um2,9356.16
iqc_slice_1200,die_area_um2,9878.08
iqc_slice_1200,excepted_endpoints,0
iqc_slice_1200,exceptions,5
iqc_slice_1200,hold_slack_ns,0.010191
iqc_slice_1200,period_ns,0.833
iqc_slice_1200,power_mw,13.4056
iqc_slice_1200,setup_slack_ns,0.038966
iqc_slice_1200,synth_cells,18680
iqc_slice_1200,timed_endpoints,22720
iqc_slice_1200,wire_length_um,142851
