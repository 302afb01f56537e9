# Speed grade 1.2 GHz: a core period of 833 ps at SS. The design file is
# design.json with the clock's period and target at 833 ps, written by
# scripts/grade_design.py (make grade-designs), so that the bench and its
# workload run at the grade's clock.
design = "build/grade_1200/design.json"

# MODES
# IQC_PERIOD sets the SDC's period and every bound derived from it: the
# functional port budgets, the one-period bounds on the resets and the
# tck-to-clk bound.
[[mode]]
name = "func"
sdc = ["constraints/carpo_iqc.sdc"]
vars = { IQC_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/carpo_iqc.sdc"]
vars = { IQC_PERIOD = "833" }

[[mode]]
name = "capture"
sdc = ["constraints/carpo_iqc.sdc"]
vars = { IQC_PERIOD = "833" }

[[mode]]
name = "mbist"
sdc = ["constraints/carpo_iqc.sdc"]
vars = { IQC_PERIOD = "833" }

# THE SLICE
# Its power and its level check come from the slice's run of this grade.
[[macro]]
name = "iqc_slice"
lef = "$slice_views/iqc_slice.lef"
gds = "build/iqc_slice/final.gds"
lib = { slow = "$slice_views/iqc_slice_slow.lib", typical = "$slice_views/iqc_slice_typical.lib", fast = "$slice_views/iqc_slice_fast.lib" }
report = "build/signoff/iqc_slice_1200/report.json"
