include = ["signoff/iqc_slice.limits.toml", "signoff/iqc_slice_base.toml"]

# Functional peak load, from slice 0 in the top's workload run. The SRAM
# view charges leakage and access energy only, so each macro gets the rest
# of its 0.4 mW. The figure is set from the instance list of the first
# power run.
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram7_64x256 = 0.25
