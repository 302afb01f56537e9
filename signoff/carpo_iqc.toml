include = ["signoff/carpo_iqc.limits.toml", "signoff/carpo_iqc_base.toml"]

# Functional peak load
[power]
mode = "func"
workload = "test=workload"
