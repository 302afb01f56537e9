include = ["signoff/carpo_iqc.limits.toml", "signoff/carpo_iqc_base.toml", "signoff/carpo_iqc_grade_1125.toml"]

[files]
synth = "build/carpo_iqc/synth.v"
def = "build/carpo_iqc/final.def"
gds = "build/carpo_iqc/final.gds"

# Functional peak load
[power]
mode = "func"
workload = "test=workload"
from_ns = "stream_from_ns"
to_ns = "stream_to_ns"

# Targets of release 1.2, kept in 1.3: the top's cell area and the block's
# power in the functional workload at 1.125 GHz; and from 1.3 hold at least
# +5 ps at FF in every mode
[[goal]]
figure = "cell_area_um2"
max = 5400

[[goal]]
figure = "power_mw"
max = 97.8

[[goal]]
figure = "hold_slack_ns"
min = 0.005
