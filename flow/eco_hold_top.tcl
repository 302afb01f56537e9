# HOLD ECO
# Sign-off's budget reference register launches the packet inputs earlier
# than the flow's, and hold repair left pkt_in_valid into u_packet.slot_valid
# at -4.8 ps at FF, because setup through the shared port buffer has only
# 43 ps at SS. A delay buffer goes right at the flop's D pin, where the setup
# slack is 80 ps, before detailed routing. Done after detailed routing, the
# second routing pass left six port nets at the west edge open.
set hold_pins {u_packet.slot_valid$_DFF_P_/D}
set delay_cell BUFx2_ASAP7_75t_R

# Every placed cell is locked, so that legalisation moves only the new ones.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
foreach pin_name $hold_pins {
  set pin [get_pins $pin_name]
  insert_buffer -load_pins $pin -buffer_cell $delay_cell
  utl::info FLW 130 "delay cell at $pin_name on [get_full_name [get_nets -of_objects $pin]]"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
