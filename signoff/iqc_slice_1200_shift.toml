include = ["signoff/iqc_slice_1200.limits.toml", "signoff/iqc_slice_base.toml", "signoff/iqc_slice_grade_1200.toml"]
name = "iqc_slice_1200-shift"

# Shift load with random scan data. The SRAMs are not clocked in test mode
# and count their view's leakage alone.
[power]
mode = "shift"
workload = "test=shift"
