include = ["signoff/carpo_iqc.limits.toml", "signoff/carpo_iqc_base.toml", "signoff/carpo_iqc_grade_1125.toml"]
name = "carpo_iqc-shift"

[files]
synth = "build/carpo_iqc/synth.v"
def = "build/carpo_iqc/final.def"
gds = "build/carpo_iqc/final.gds"

# Shift load with random scan data. Sign-off would count each slice at the
# 9.28 mW of its functional run, so each one gets the 5.13 mW of its own
# shift-load run (iqc_slice-shift) instead. The figure must follow that run.
[power]
mode = "shift"
workload = "test=shift"
macro_mw.iqc_slice = 5.13
