# Timing views: the clock port's driver would be counted into every arc, so
# the inputs' driving cell is left out while the SDC is read, and the test
# pins stay free so that the chip sees both scan and functional arcs.
set ::IQC_TEST_PINS_FREE 1
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/carpo_iqc.sdc] && [info exists ::env(PROJECT_DIR)]} {
  set constraints $::env(PROJECT_DIR)/constraints
}
rename set_driving_cell set_driving_cell_for_view
proc set_driving_cell {args} {}
source $constraints/carpo_iqc.sdc
rename set_driving_cell {}
rename set_driving_cell_for_view set_driving_cell
