include $(PROJECT_DIR)/flow/carpo_iqc/config.mk

# The views of the routed slice carry its own tree's latency, which the top's
# trees must allow for.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PROJECT_DIR)/build/iqc_slice/final_views/iqc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PROJECT_DIR)/build/iqc_slice/final_views/iqc_slice_fast.lib
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/iqc_slice/final_views/iqc_slice_slow.lib

# CLOCK TREE
# The first hook names the nets to build trees on, and the second balances
# the group trees against each other and then repairs timing, once the port
# budgets count from the trees' mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_top.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/repair_cts_top.tcl
# Setup is repaired to 20 ps beyond sign-off's bar at SS, so that a small
# change of the netlist or the wires does not reopen it.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_top.tcl

# FINAL
# The platform gives M8 and M9 no resistance, which the final report's grid
# analysis needs; the hook sets the extraction rules' values. The GDS takes
# the routed slice's own.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc_top.tcl
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/iqc_slice/final.gds
