include = ["signoff/carpo_iqc.limits.toml", "signoff/carpo_iqc_base.toml"]
name = "carpo_iqc-shift"

# Shift load with random scan data
[power]
mode = "shift"
workload = "test=shift"
