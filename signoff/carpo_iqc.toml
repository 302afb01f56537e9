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

# Release 1.2 targets against release 1.1 (runs/025): the top's cell area
# and the block's power in the functional workload
[[goal]]
figure = "cell_area_um2"
max = 5400

[[goal]]
figure = "power_mw"
max = 97.8
