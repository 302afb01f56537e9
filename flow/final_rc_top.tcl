# M8 AND M9
# The platform's RC setting leaves M8 and M9 without resistance, and the
# top's grid carries its bumps on them. The values are the extraction rules'
# sheet resistances per micron of the straps' layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
