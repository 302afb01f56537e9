include = ["signoff/carpo_iqc.limits.toml", "signoff/carpo_iqc_base.toml"]
name = "carpo_iqc-eco-shift"

design = "build/carpo_iqc_eco/design.json"

[files]
synth = "build/carpo_iqc_eco/synth.v"
def = "build/carpo_iqc_eco/final.def"
gds = "build/carpo_iqc_eco/final.gds"

# Shift load with random scan data, each slice at the 5.10 mW of its own
# shift-load run (iqc_slice-shift), as for release 1.0
[power]
mode = "shift"
workload = "test=shift"
macro_mw.iqc_slice = 5.10

[frozen]
start = "build/carpo_iqc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.narrow_fit*", "u_broadcast.narrow_fit_sent*"]
reason = "the two registers of the patch are new sinks of the group 0 tree"
