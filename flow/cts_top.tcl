# CLOCK WIRES
set_wire_rc -clock -layer M5

# GROUP TREES
# Each phase group's clock mux roots a tree of its own, so that one mux output
# carries clk or its scan clock to the group's slices and registers. The
# clock port's trunk to the muxes and the TAP's clock get trees as well.
set block [ord::get_db_block]
set roots {}
foreach group {0 1 2 3} {
  lappend roots [[[[$block findInst u_clock_mux$group.u_cell] findITerm Y] getNet] getName]
}
foreach port {clk tck} {
  lappend roots [[[$block findBTerm $port] getNet] getName]
}
utl::info FLW 100 "clock trees on $roots"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$roots}"
