include = ["signoff/iqc_slice.limits.toml", "signoff/iqc_slice_base.toml", "signoff/iqc_slice_grade_1125.toml"]

# Functional peak load, from slice 0 in the top's workload run. The SRAM
# view charges leakage and access energy only, so each macro gets the rest
# of its 0.4 mW. The view gave 0.142 and 0.131 mW in the sign-off run of
# the routed slice, so 0.27 mW more brings the smaller to 0.4 mW.
[power]
mode = "func"
workload = "test=workload"
from_ns = "stream_from_ns"
to_ns = "stream_to_ns"
macro_mw.fakeram7_64x256 = 0.27

# Release 1.3: hold at least +5 ps at FF in every mode
[[goal]]
figure = "hold_slack_ns"
min = 0.005
