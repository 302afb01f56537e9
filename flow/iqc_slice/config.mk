export PLATFORM = asap7
export DESIGN_NAME = iqc_slice
export DESIGN_NICKNAME = iqc_slice

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/iqc_slice/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/iqc_slice_flow.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The platform sets DONT_USE_CELLS after this file, so the project's Makefile
# passes this list on the command line.
export SLICE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# FLOORPLAN
# The routed slice is held at 52% of its core less the SRAMs and their halos,
# within one point either way. The growth from the netlist's cell area to the
# routed cells and taps was measured on the routed slice with its register
# clock gates: 3,131.7 um2 over 2,592.0 um2 (1.165 before the gates, whose
# branches need more hold buffers). The height of 88 rows keeps the top's
# die, with the bands as frozen, under its area goal.
export SLICE_UTILIZATION = 52
export SLICE_UTILIZATION_BAND = 1
export SLICE_AREA_GROWTH = 1.208
# The rule's width for that growth, 52.400 um, left a short on M5 in the
# crowded column beside the SRAMs' pins after detailed routing. The slice
# keeps release 1.1's width, which holds it at about 52.3%, so its outline
# and the top's channels stay as they were.
export SLICE_WIDTH = 51.968
export SLICE_HEIGHT = 190.08
# A first outline for the stock step, which floorplan_slice.tcl replaces.
export CORE_UTILIZATION = 40
export CORE_ASPECT_RATIO = 3.6
export CORE_MARGIN = 1
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan_slice.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_slice.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/repair_place.tcl
export SKIP_REPORT_METRICS = 1

# ROUTING
# The clock tree's upper nets run on M5 and M6, and only its leaf nets lower.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5
