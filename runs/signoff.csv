name,figure,value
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
