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
