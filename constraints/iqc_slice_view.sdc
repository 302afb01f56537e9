# Timing views: the clock port's driver would be counted into every arc, so
# inputs get no driving cell here, and the test pins stay free so that the
# top sees both scan and functional arcs.
set ::IQC_TEST_PINS_FREE 1
set ::IQC_PORT_DRIVERS 0
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/iqc_slice.sdc] && [info exists ::env(PROJECT_DIR)]} {
  set constraints $::env(PROJECT_DIR)/constraints
}
source $constraints/iqc_slice.sdc
