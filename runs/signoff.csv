name,figure,value
carpo_iqc,bench_latency_cycles,10
carpo_iqc,bench_samples_per_cycle,32
carpo_iqc,bench_shift_from_ns,116
carpo_iqc,bench_shift_to_ns,1717
carpo_iqc,cell_area_um2,6069.73
carpo_iqc,core_area_um2,119704
carpo_iqc,die_area_um2,121268
carpo_iqc,excepted_endpoints,572
carpo_iqc,exceptions,19
carpo_iqc,hold_slack_ns,0.010832
carpo_iqc,max_delays_ns,0.889
carpo_iqc,period_ns,0.889
carpo_iqc,power_mw,103.757
carpo_iqc,setup_slack_ns,0
carpo_iqc,synth_cells,23753
carpo_iqc,timed_endpoints,58606
carpo_iqc,wire_length_um,449313
iqc_slice,bench_latency_cycles,10
iqc_slice,bench_samples_per_cycle,32
iqc_slice,bench_shift_from_ns,116
iqc_slice,bench_shift_to_ns,1717
iqc_slice,cell_area_um2,3041.17
iqc_slice,core_area_um2,9820.39
iqc_slice,die_area_um2,10354.5
iqc_slice,excepted_endpoints,0
iqc_slice,exceptions,6
iqc_slice,hold_slack_ns,0.011469
iqc_slice,period_ns,0.889
iqc_slice,power_mw,10.235
iqc_slice,setup_slack_ns,0.019398
iqc_slice,synth_cells,19310
iqc_slice,timed_endpoints,22703
iqc_slice,wire_length_um,138072
