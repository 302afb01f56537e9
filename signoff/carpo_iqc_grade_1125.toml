# Speed grade 1.125 GHz: the specification's core period of 889 ps, which
# the SDC takes when IQC_PERIOD is not set. The functional port budgets are
# the locked limits'.
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/carpo_iqc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carpo_iqc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/carpo_iqc.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/carpo_iqc.sdc"]

# THE SLICE
# Its power and its level check come from the slice's run of this grade.
[[macro]]
name = "iqc_slice"
lef = "$slice_views/iqc_slice.lef"
gds = "build/iqc_slice/final.gds"
lib = { slow = "$slice_views/iqc_slice_slow.lib", typical = "$slice_views/iqc_slice_typical.lib", fast = "$slice_views/iqc_slice_fast.lib" }
report = "build/signoff/iqc_slice/report.json"
