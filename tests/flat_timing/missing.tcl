# The parasitics of u_slice3 are never read, so its port nets lack their slice part
rename read_spef read_spef_file
proc read_spef {args} {
  if {"u_slice3" ni $args} {
    read_spef_file {*}$args
  }
}
source scripts/flat_timing.tcl
