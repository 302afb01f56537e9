# LAYER RESERVE
# The platform keeps a quarter of every layer's tracks out of global routing.
# Beside the SRAMs' west edges about 1,550 pins meet the logic within 15 um,
# and at that reserve a dozen gcell edges on the vertical layers M3 and M5
# read one or two tracks over capacity, which detailed routing then filled
# with no violation. The reserve on M3 and M5 is lowered to 18%.
set_global_routing_layer_adjustment M3 0.18
set_global_routing_layer_adjustment M5 0.18
