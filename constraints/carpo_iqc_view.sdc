# Timing views are written one mode a session, and SIGNOFF_MODE picks the
# mode as it does in sign-off. The test pins are held by the mode's case
# analysis, so each model carries only its own mode's clocks and arcs.
# The clock port's driving cell would be counted into every arc, so the
# inputs get none while the SDC is read.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/carpo_iqc.sdc] && [info exists ::env(PROJECT_DIR)]} {
  set constraints $::env(PROJECT_DIR)/constraints
}
rename set_driving_cell set_driving_cell_for_view
proc set_driving_cell {args} {}
source $constraints/carpo_iqc.sdc
rename set_driving_cell {}
rename set_driving_cell_for_view set_driving_cell
