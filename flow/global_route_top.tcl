# LAYER RESERVE
# The platform keeps a quarter of every layer's tracks out of global routing.
# Under the north edge the 962 pins in bit-plane order spread each slice's bits
# along the whole die, and at that reserve a few gcell edges on the horizontal
# layers M2, M4 and M6 in the first microns under the pins read one or two
# tracks over capacity, which detailed routing filled with no violation. The
# reserve on those layers is lowered to 18%, and on M4, which also carries the
# south band's buses past the clock muxes, to 15%.
set_global_routing_layer_adjustment M2 0.18
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.18

# ASYNCHRONOUS RESETS
# The router's noise cures are turned off for the top, and with them its cure
# of the nets into asynchronous set and reset pins (the reset synchroniser and
# the TAP). These nets are routed at twice the spacing instead, so that a
# neighbour's edge cannot pulse them.
create_ndr -name async_reset -spacing *2
set block [ord::get_db_block]
set reset_nets {}
foreach inst [$block getInsts] {
  if {![string match DFFASR* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {RESETN SETN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set reset_nets [$net getName] 1
  }
}
foreach name [dict keys $reset_nets] {
  assign_ndr -ndr async_reset -net $name
}
utl::info FLW 156 "asynchronous reset nets at double spacing: [dict size $reset_nets]"
