# SETUP REPAIR
# This step does not apply the barred cells by itself, and repair otherwise
# picks the weak xp and hold cells, as port drivers too.
# Clocks are still ideal, so hold is left to the tree's own repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_wns
report_tns
repair_timing -setup -repair_tns 100 -verbose

# LEGALISE
detailed_placement
optimize_mirroring
utl::info FLW 60 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_wns
report_tns
