# Layout flow: test_mode and scan_en stay free, so that one run repairs the
# functional paths and the shift hold at the lockup latches.
set ::IQC_TEST_PINS_FREE 1
# Both speed grades are signed off on one layout, which the flow closes at
# the shorter period, 833 ps, unless IQC_PERIOD says otherwise.
if {![info exists ::IQC_PERIOD] && ![info exists ::env(IQC_PERIOD)]} {
  set ::IQC_PERIOD 833
}
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/carpo_iqc.sdc] && [info exists ::env(PROJECT_DIR)]} {
  set constraints $::env(PROJECT_DIR)/constraints
}
source $constraints/carpo_iqc.sdc
