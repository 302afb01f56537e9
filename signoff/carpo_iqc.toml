include = ["signoff/carpo_iqc.limits.toml", "signoff/carpo_iqc_base.toml"]

design = "design.json"

[files]
synth = "build/carpo_iqc/synth.v"
def = "build/carpo_iqc/final.def"
gds = "build/carpo_iqc/final.gds"

# Functional peak load
[power]
mode = "func"
workload = "test=workload"
