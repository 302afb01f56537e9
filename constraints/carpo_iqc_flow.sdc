# Layout flow: test_mode and scan_en stay free, so that one run repairs the
# functional paths and the shift hold at the lockup latches.
set ::IQC_TEST_PINS_FREE 1
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/carpo_iqc.sdc] && [info exists ::env(PROJECT_DIR)]} {
  set constraints $::env(PROJECT_DIR)/constraints
}
source $constraints/carpo_iqc.sdc
