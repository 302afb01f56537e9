include $(PROJECT_DIR)/flow/iqc_slice/config.mk

# CLOCK TREE
# Timing repair runs in the hook after the tree, once the port budgets count
# from the tree's mean arrival. The tree's own limits come from the Makefile.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_slice.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/repair_cts_slice.tcl
# Setup is repaired to 20 ps beyond sign-off's bar at SS, so that a small
# change of the netlist or the wires does not reopen it.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_slice.tcl
