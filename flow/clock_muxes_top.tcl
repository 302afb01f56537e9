# CLOCK MUXES
# The four group muxes stand together beside the clock pins at the middle of
# the south edge, so that every group tree starts from one point near the
# die's centre line and the groups share the whole way from the pins. Global
# placement had drawn them to the scan enable and test pins in the south-west
# corner, 240 um from clk. Detailed placement legalises them here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin [$block findBTerm clk]
set box [$clock_pin getBBox]
set core [$block getCoreArea]
set mux_x [expr {[$box xMin] - 2 * $dbu}]
set mux_y [expr {[$core yMin] + round(0.54 * $dbu)}]
foreach group {0 1 2 3} {
  set mux [$block findInst u_clock_mux$group.u_cell]
  if {$mux eq "NULL"} {
    utl::error FLW 43 "no clock mux u_clock_mux$group.u_cell"
  }
  $mux setLocation $mux_x $mux_y
  $mux setPlacementStatus PLACED
  set mux_x [expr {$mux_x + $dbu}]
}
utl::info FLW 44 [format "group muxes at %.1f um, %.1f um" [expr {[$box xMin] / double($dbu)}] [expr {$mux_y / double($dbu)}]]
