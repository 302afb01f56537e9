include = ["signoff/carpo_iqc_1200.limits.toml", "signoff/carpo_iqc_base.toml", "signoff/carpo_iqc_grade_1200.toml"]
name = "carpo_iqc_1200-shift"

[files]
synth = "build/carpo_iqc/synth.v"
def = "build/carpo_iqc/final.def"
gds = "build/carpo_iqc/final.gds"

# Shift load with random scan data. Sign-off would count each slice at the
# power of its functional run, so each one gets the 5.13 mW of its own
# shift-load run instead. Shift runs at 250 MHz in both grades, so the
# figure is that of iqc_slice-shift and must follow that run.
[power]
mode = "shift"
workload = "test=shift"
macro_mw.iqc_slice = 5.13
