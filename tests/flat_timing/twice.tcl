# A second file under u_slice3 in which every port net holds its wire twice
rename read_spef read_spef_file
proc read_spef {args} {
  read_spef_file {*}$args
  if {"u_slice3" in $args} {
    read_spef_file -path u_slice3 $::env(FLAT_TEST_TWICE_SPEF)
  }
}
source scripts/flat_timing.tcl
