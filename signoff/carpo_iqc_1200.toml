include = ["signoff/carpo_iqc_1200.limits.toml", "signoff/carpo_iqc_base.toml", "signoff/carpo_iqc_grade_1200.toml"]

[files]
synth = "build/carpo_iqc/synth.v"
def = "build/carpo_iqc/final.def"
gds = "build/carpo_iqc/final.gds"

# Functional peak load, in the workload run at the grade's clock
[power]
mode = "func"
workload = "test=workload"
from_ns = "stream_from_ns"
to_ns = "stream_to_ns"

# The top's cell area as in the 1.125 GHz grade; the grade's power and hold
# goals stand in its limits file.
[[goal]]
figure = "cell_area_um2"
max = 5400
