# CLOCK WIRES
set_wire_rc -clock -layer M5

# CLOCK PORT BUFFERS
# The group muxes stand right at the clock pins, so the tree builder leaves
# clk and the scan clocks without a cell between port and mux, and sign-off
# wants a buffer at every port that switches. Each gets a clock buffer of its
# own beside its pin.
set block [ord::get_db_block]
foreach port {clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  set net [[$block findBTerm $port] getNet]
  set box [[$block findBTerm $port] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {([$box yMax] + 1.5 * $dbu) / double($dbu)}]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_R -location $location \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
  [sta::sta_to_db_inst $buffer] setDoNotTouch 1
}

# GROUP TREES
# Each phase group's clock mux roots a tree of its own, so that one mux output
# carries clk or its scan clock to the group's slices and registers. The
# TAP's clock gets a tree as well.
set block [ord::get_db_block]
set roots {}
foreach group {0 1 2 3} {
  lappend roots [[[[$block findInst u_clock_mux$group.u_cell] findITerm Y] getNet] getName]
}
foreach port {tck} {
  lappend roots [[[$block findBTerm $port] getNet] getName]
}
utl::info FLW 100 "clock trees on $roots"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$roots}"
