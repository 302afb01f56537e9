include = ["signoff/carpo_iqc.limits.toml", "signoff/carpo_iqc_base.toml"]
name = "carpo_iqc-eco"

# Release 1.1: the patched copy of the sources and the ECO'd top
design = "build/carpo_iqc_eco/design.json"

[files]
synth = "build/carpo_iqc_eco/synth.v"
def = "build/carpo_iqc_eco/final.def"
gds = "build/carpo_iqc_eco/final.gds"

# Functional peak load
[power]
mode = "func"
workload = "test=workload"

# The routed 1.0 top is the start. Its ports, pin shapes, pin order and
# outline stay, and so does its clock tree but for the two new sinks.
[frozen]
start = "build/carpo_iqc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.narrow_fit*", "u_broadcast.narrow_fit_sent*"]
reason = "the two registers of the patch are new sinks of the group 0 tree"
