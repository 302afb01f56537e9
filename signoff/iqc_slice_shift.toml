include = ["signoff/iqc_slice.limits.toml", "signoff/iqc_slice_base.toml", "signoff/iqc_slice_grade_1125.toml"]
name = "iqc_slice-shift"

# Shift load with random scan data. The SRAMs are not clocked in test mode
# and count their view's leakage alone.
[power]
mode = "shift"
workload = "test=shift"
