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
workload = "+test=shift +cases=build/eco/src/tests/cases/"   # the bench run, which reads the copy's cases
macro_mw.iqc_slice = 5.10

[frozen]
start = "build/carpo_iqc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.narrow_fit*", "u_broadcast.narrow_fit_sent*"]
reason = "the two registers of the patch are new sinks of the group 0 tree"

# FROZEN FIGURES
# Bounds from the ECO run of runs/023, with about 2% over each count: the
# cones of the 209 changed data pins and the two new registers (2,674 cells
# from synthesis and 753 repair buffers added, 1,960 cells of the old cones
# removed), and the nets that the stage rerouted (4,213 of the patch and its
# leaves, 1,047 port nets routed afresh) with the neighbours that the router
# moved (7,470 in all). No released cell may move or change its size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 3500

[[goal]]
figure = "cells_removed"
max = 2000

[[goal]]
figure = "nets_rerouted"
max = 7620
