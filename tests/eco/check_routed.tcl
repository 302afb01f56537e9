source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 5_route.sdc
set block [ord::get_db_block]

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr cells
  }
}
puts "cells: $cells"

drt::check_drc -output_file $::env(CHECK_DRC_REPORT)
set report [open $::env(CHECK_DRC_REPORT)]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "drc violations: $violations"
puts "routed: [design_is_routed -verbose]"
puts "placement faults: [check_placement]"

set pin [get_pins $::env(CHECK_PIN)]
set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
puts "driver: [get_full_name [get_cells -of_objects $driver]] [get_property [get_cells -of_objects $driver] ref_name]"
