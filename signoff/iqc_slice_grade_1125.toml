# Speed grade 1.125 GHz: the specification's core period of 889 ps, which
# the SDC takes when IQC_PERIOD is not set.
design = "designs/iqc_slice.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iqc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/iqc_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/iqc_slice.sdc"]

# FUNCTIONAL PORT BUDGETS
# 450 ps of the 862 ps that the period leaves after setup uncertainty stand
# outside the slice (derived in the slice's SDC).
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
