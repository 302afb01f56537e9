# Speed grade 1.2 GHz: a core period of 833 ps at SS. The design file is
# design.json's slice file with the clock's period and target at 833 ps,
# written by scripts/grade_design.py (make grade-designs), so that the bench
# runs at the grade's clock.
design = "build/grade_1200/iqc_slice.json"

# MODES
# IQC_PERIOD sets the SDC's period and every bound derived from it.
[[mode]]
name = "func"
sdc = ["constraints/iqc_slice.sdc"]
vars = { IQC_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/iqc_slice.sdc"]
vars = { IQC_PERIOD = "833" }

[[mode]]
name = "capture"
sdc = ["constraints/iqc_slice.sdc"]
vars = { IQC_PERIOD = "833" }

[[mode]]
name = "mbist"
sdc = ["constraints/iqc_slice.sdc"]
vars = { IQC_PERIOD = "833" }

# FUNCTIONAL PORT BUDGETS
# The slice's SDC keeps the 889 ps split in proportion: 421 ps of the 806 ps
# that the period leaves after setup uncertainty stand outside the slice.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]
