include $(PROJECT_DIR)/flow/carpo_iqc/config.mk

# The views of the routed slice carry its own tree's latency, which the top's
# trees must allow for.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PROJECT_DIR)/build/iqc_slice/final_views/iqc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PROJECT_DIR)/build/iqc_slice/final_views/iqc_slice_fast.lib
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/iqc_slice/final_views/iqc_slice_slow.lib

# CLOCK TREE
# The first hook names the nets to build trees on, and the second balances
# the group trees against each other. Timing is not repaired yet.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_top.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/balance_cts_top.tcl
