export PLATFORM = asap7
export DESIGN_NAME = carpo_iqc
export DESIGN_NICKNAME = carpo_iqc

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/carpo_iqc/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/carpo_iqc_flow.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The slices' views come from the placed slice, with ideal clocks.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PROJECT_DIR)/build/iqc_slice/iqc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PROJECT_DIR)/build/iqc_slice/iqc_slice_fast.lib
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/iqc_slice/iqc_slice.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/iqc_slice/iqc_slice_slow.lib

# The platform sets DONT_USE_CELLS after this file, so the project's Makefile
# passes this list on the command line.
export TOP_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# FLOORPLAN
export TOP_NORTH_BAND = 30
export TOP_SOUTH_BAND = 20
export TOP_WEST_COLUMN = 25
export TOP_CHANNEL_LIMIT = 12
export TOP_PIN_ORDER = $(PROJECT_DIR)/flow/pin_order.csv
# A first outline for the stock step, which floorplan_top.tcl replaces.
export CORE_UTILIZATION = 20
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan_top.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
# The TAP runs on tck and the synchronisers must not start a chain, so they stay off it.
export SCAN_PLAIN_FLOPS = u_tap.* u_reset_sync.* u_test_sync.u_sync_*
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_top.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/bumps_top.tcl
export TOP_BUMP_PITCH = 50
export TOP_BUMP_PAD = 16

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement repairs the netlist on its way and would keep those
# buffers, 9,656 at the 1.1 top, 1,740 of them on scan_en and the reset, so
# that the scan-enable tree, which is built after placement, found scan_en
# buffered already. Its repairs are taken back, and the placed netlist is
# repaired once placement is done.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch_top.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/repair_place.tcl
export SKIP_REPORT_METRICS = 1

# ROUTING
# M8 and M9 carry only power. The clock trees' trunks and branches run on M6
# and M7, and only the nets into the registers and slices on the lower layers.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
