include tools/tools.mk
include tests/tests.mk

PROJECT_DIR := $(CURDIR)
THREADS ?= 4
# Placement and routing run on a fixed number of threads, whatever THREADS
# says, so that a stage gives the same result on every run, and the stage
# hashes hold that number.
PLACE_THREADS := 4
ROUTE_THREADS := 8
SLICE := build/iqc_slice
TOP := build/carpo_iqc
PLATFORM_RESULTS = results/asap7/$(1)/base

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
SLICE_RTL := $(call design_files,designs/iqc_slice.json)
TOP_RTL := $(call design_files,design.json)

SLICE_SDC := constraints/iqc_slice.sdc
SLICE_FLOW_SDC := constraints/iqc_slice_flow.sdc
TOP_SDC := constraints/carpo_iqc.sdc
TOP_FLOW_SDC := constraints/carpo_iqc_flow.sdc

.PHONY: all ci unit bench-fault-test function layout abstract-check equiv-1.1 equiv-1.1-test synth-slice place-slice cts-slice route-slice final-slice views-slice views-final-slice cts-top route-top eco-top eco-test final-top tree-report view-check view-check-test cell-count cell-count-test ir-maps crossing-table views-top handoff check-results flat-inputs flat-timing flat-estimate flat-test equiv-slice synth-top floorplan-top place-top ir pictures early check-floorplan signoff clean FORCE
all: place-slice floorplan-top place-top

# HASH STAMPS
# A stamp holds the hash of its stage's input files and command, and is only
# rewritten when that hash changes, so a stage reruns on new content and
# never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ cat $(1) | sha256sum; echo '$(subst ',,$(2))' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SPEED GRADES
# One layout is signed off at 889 ps (1.125 GHz) and at 833 ps (1.2 GHz). The
# flow closes it at the shorter period, which the flow's SDCs set; every
# stage that reads the main SDCs gets it here. Sign-off's configurations set
# it for each grade.
LAYOUT_PERIOD := 833

# The grade's design files: the design JSONs with the clock at 833 ps, so
# that sign-off's bench runs at the grade's clock. They are written on every
# call, from the committed files.
GRADE_DESIGNS = build/grade_1200/design.json build/grade_1200/iqc_slice.json
.PHONY: grade-designs
grade-designs:
	mkdir -p build/grade_1200
	python3 scripts/grade_design.py design.json clk 0.833 > build/grade_1200/design.json
	python3 scripts/grade_design.py designs/iqc_slice.json clk 0.833 > build/grade_1200/iqc_slice.json

# SLICE SYNTHESIS
# Synthesis maps the slice for 889 ps. Its estimate of the layout was 42 ps
# short of sign-off's slack at both periods (+3 ps estimated against +45 ps
# signed off at 889 ps in release 1.2; +2 ps against +44 ps at 833 ps), so
# mapping for 833 ps bought about 40 ps that no path needed, for 66 um2 more
# of logic and inverters on the routed slice, which took it over its
# utilization band. The placement's and the tree's repair close the rest at
# 833 ps.
SLICE_SYNTH_PERIOD := 889
SLICE_SYNTH_CMD = IQC_PERIOD=$(SLICE_SYNTH_PERIOD) $(SYNTH) iqc_slice $(SLICE)/synth.v $(SLICE_FLOW_SDC) $(SLICE)/stages $(SLICE)/files.f
$(SLICE)/synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_FLOW_SDC) tools/synth.tcl designs/iqc_slice.json,$(SLICE_SYNTH_CMD))

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	printf '%s\n' $(SLICE_RTL) > $(SLICE)/files.f
	rm -rf $(SLICE)/stages
	$(SLICE_SYNTH_CMD) > $(SLICE)/synth.log 2>&1 || { tail -20 $(SLICE)/synth.log; exit 1; }
	grep -E '^(wns|tns)' $(SLICE)/synth.log

synth-slice: $(SLICE)/synth.v

# SLICE PLACEMENT
# The stock flow runs from the netlist through the floorplan, pins, grid, scan
# swap, global placement and scan stitching, and starts afresh each time. The
# repair stage (resizing, detailed placement and setup repair with ideal
# clocks) restarts from the saved global placement when only its own files
# change.
SLICE_GP_FILES = flow/iqc_slice/config.mk flow/floorplan_slice.tcl flow/pdn_slice.tcl \
	flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl
SLICE_REPAIR_FILES = flow/repair_place.tcl flow/report_place.tcl
SLICE_ORFS = $(ORFS) NUM_CORES=$(PLACE_THREADS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/iqc_slice/config.mk \
	WORK_HOME=$(abspath $(SLICE)/orfs) PROJECT_DIR=$(PROJECT_DIR) \
	SDC_FILE=$(PROJECT_DIR)/$(SLICE_FLOW_SDC) 'DONT_USE_CELLS=$$(SLICE_DONT_USE_CELLS)'
SLICE_RESULTS = $(abspath $(SLICE)/orfs)/$(call PLATFORM_RESULTS,iqc_slice)
SLICE_GP = $(SLICE_RESULTS)/3_3_place_gp.odb
SLICE_PLACE = $(SLICE_RESULTS)/3_place.odb
SLICE_LOGS = $(SLICE)/orfs/logs/asap7/iqc_slice/base

$(SLICE)/gp.stamp: $(SLICE)/synth.v FORCE
	$(call stamp,$(SLICE)/synth.v $(SLICE_GP_FILES) $(SLICE_SDC) $(SLICE_FLOW_SDC),$(SLICE_ORFS))

$(SLICE)/gp.done: $(SLICE)/gp.stamp
	rm -rf $(SLICE)/orfs
	$(SLICE_ORFS) $(SLICE_GP) > $(SLICE)/gp_flow.log 2>&1 || { tail -30 $(SLICE)/gp_flow.log; exit 1; }
	cp $< $@

$(SLICE)/place.stamp: $(SLICE)/gp.done FORCE
	$(call stamp,$(SLICE)/gp.done $(SLICE_REPAIR_FILES),$(SLICE_ORFS))

# The netlist and SDC copies are marked old, so that the stock flow starts
# from the saved global placement.
$(SLICE)/place.def: $(SLICE)/place.stamp
	rm -f $(SLICE_RESULTS)/3_4_* $(SLICE_RESULTS)/3_5_* $(SLICE_RESULTS)/3_place.*
	$(SLICE_ORFS) -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_PLACE) \
	  > $(SLICE)/place_flow.log 2>&1 || { tail -30 $(SLICE)/place_flow.log; exit 1; }
	PLACE_ODB=$(SLICE_PLACE) PLACE_SDC=$(SLICE_FLOW_SDC) PLACE_DEF=$(SLICE)/place.def.new \
	PLACE_NETLIST=$(SLICE)/place.v $(ROUTER) flow/report_place.tcl > $(SLICE)/place_report.txt 2>&1 \
	  || { grep -E 'FLW|Error' $(SLICE)/place_report.txt; exit 1; }
	! grep -hE 'STA-[0-9]+.*(not found|does nothing)|unconstrained endpoint' $(SLICE_LOGS)/*.log $(SLICE)/place_report.txt
	grep -E '^(wns|tns)|^Design area' $(SLICE)/place_report.txt
	mv $(SLICE)/place.def.new $(SLICE)/place.def

place-slice: $(SLICE)/place.def

# SLICE CLOCK TREE AND ROUTING
# These stages go on from the repaired placement in the same work folder, with
# the routing settings in a file of their own so that the placement's hashes
# stay as they are. Each stage restarts from the saved database before it.
# The tree's skew bound keeps it from spending skew on timing, and its sink
# slew aim stays under the 60 ps that sign-off allows at the clock pins at TT.
SLICE_ROUTE_SETTINGS = DESIGN_CONFIG=$(PROJECT_DIR)/flow/iqc_slice/route.mk \
	WORK_HOME=$(abspath $(SLICE)/orfs) PROJECT_DIR=$(PROJECT_DIR) \
	REPAIR_SDC=$(PROJECT_DIR)/$(SLICE_FLOW_SDC) 'DONT_USE_CELLS=$$(SLICE_DONT_USE_CELLS)' \
	'CTS_ARGS=-sink_clustering_enable -repair_clock_nets $(call TREE_LIMITS,25,70)'
SLICE_ROUTE_ORFS = $(ORFS) NUM_CORES=$(ROUTE_THREADS) $(SLICE_ROUTE_SETTINGS)
SLICE_OLD = $(foreach file,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.sdc 3_place.odb,-o $(SLICE_RESULTS)/$(file))
SLICE_CTS_FILES = flow/iqc_slice/route.mk flow/cts_slice.tcl flow/repair_cts_slice.tcl
SLICE_CTS = $(SLICE_RESULTS)/4_cts.odb
SLICE_GRT = $(SLICE_RESULTS)/5_1_grt.odb
SLICE_ROUTE = $(SLICE_RESULTS)/5_route.odb

$(SLICE)/cts.stamp: $(SLICE)/place.def FORCE
	$(call stamp,$(SLICE)/place.stamp $(SLICE_CTS_FILES) $(SLICE_SDC) $(SLICE_FLOW_SDC),$(SLICE_ROUTE_SETTINGS))

$(SLICE)/cts.done: $(SLICE)/cts.stamp
	rm -f $(SLICE_RESULTS)/4_* $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(SLICE_ROUTE_ORFS) $(SLICE_OLD) $(SLICE_CTS) > $(SLICE)/cts_flow.log 2>&1 || { tail -30 $(SLICE)/cts_flow.log; exit 1; }
	grep -hE 'FLW-009[0-8]' $(SLICE_LOGS)/4_1_cts.log
	cp $< $@

cts-slice: $(SLICE)/cts.done

# Global routing is judged by its congestion report, which the router prints
# and writes to the stage's reports, and the detailed router must end with no
# violation.
$(SLICE)/route.stamp: $(SLICE)/cts.done FORCE
	$(call stamp,$(SLICE)/cts.done flow/iqc_slice/route.mk flow/global_route_slice.tcl,$(SLICE_ROUTE_SETTINGS))

$(SLICE)/route.done: $(SLICE)/route.stamp
	rm -f $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(SLICE_ROUTE_ORFS) $(SLICE_OLD) -o $(SLICE_CTS) -o $(SLICE_RESULTS)/4_cts.sdc $(SLICE_GRT) \
	  > $(SLICE)/grt_flow.log 2>&1 || { tail -30 $(SLICE)/grt_flow.log; exit 1; }
	grep -h -A12 'Final congestion report' $(SLICE_LOGS)/5_1_grt.log
	$(SLICE_ROUTE_ORFS) $(SLICE_OLD) -o $(SLICE_CTS) -o $(SLICE_RESULTS)/4_cts.sdc -o $(SLICE_GRT) \
	  -o $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_ROUTE) $(SLICE_RESULTS)/5_route.sdc > $(SLICE)/route_flow.log 2>&1 || { tail -30 $(SLICE)/route_flow.log; exit 1; }
	grep -h 'Number of violations' $(SLICE_LOGS)/5_2_route.log | tail -1 | grep 'violations = 0\.'
	cp $< $@

route-slice: $(SLICE)/route.done

# SLICE ECO
# The last hold misses under sign-off's constraints are mended on the routed
# slice as on the routed top, in every mode, on extracted wires. With the
# clock gates the slice's input registers stand up to 13 ps later in the tree
# than the register its port budgets count from, and the repair's estimate
# left one input at +4.6 ps at FF against the flow's aim of +5 ps. The stage
# mends every end under 9 ps and must leave none under 5 ps, because laying
# the slice's port nets again after the edit moved other inputs by up to
# 7 ps.
SLICE_ECO = ECO_ODB_IN=5_3_fillcell.odb ECO_ODB_OUT=5_route.odb ECO_REPORT=$(abspath $(SLICE))/eco_report.txt \
	ECO_SDC=$(PROJECT_DIR)/$(SLICE_SDC) IQC_PERIOD=$(LAYOUT_PERIOD) ECO_MODES='func shift capture mbist' \
	ECO_DELAY_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_MARGIN=9 ECO_HOLD_FLOOR=5 ECO_EXTRACT_ARGS='$(ROUTER_EXTRACT_ARGS)'

$(SLICE)/eco.stamp: $(SLICE)/route.done FORCE
	$(call stamp,$(SLICE)/route.done flow/eco_routed.tcl $(SLICE_SDC),$(SLICE_ROUTE_SETTINGS) $(SLICE_ECO))

$(SLICE)/eco.done: $(SLICE)/eco.stamp
	rm -f $(SLICE_RESULTS)/6_*
	$(SLICE_ECO) $(SLICE_ROUTE_ORFS) RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_routed.tcl \
	  > $(SLICE)/eco_flow.log 2>&1 || { tail -30 $(SLICE)/eco_flow.log; exit 1; }
	cat $(SLICE)/eco_report.txt
	cp $< $@

# The kit has no metal fill rules, so the fill step copies the routed database,
# which holds the filler cells. The final step reports and merges the GDS,
# which sign-off reads with the DEF.
$(SLICE)/final.def $(SLICE)/final.gds &: $(SLICE)/eco.done
	rm -f $(SLICE_RESULTS)/6_*
	$(SLICE_ROUTE_ORFS) $(SLICE_OLD) -o $(SLICE_CTS) -o $(SLICE_RESULTS)/4_cts.sdc -o $(SLICE_GRT) \
	  -o $(SLICE_RESULTS)/5_1_grt.sdc -o $(SLICE_ROUTE) -o $(SLICE_RESULTS)/5_route.sdc \
	  $(SLICE_RESULTS)/6_final.gds > $(SLICE)/final_flow.log 2>&1 || { tail -30 $(SLICE)/final_flow.log; exit 1; }
	cp $(SLICE_RESULTS)/6_final.def $(SLICE)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE)/final.gds

final-slice: $(SLICE)/final.def $(SLICE)/final.gds

# SLICE EQUIVALENCE
$(SLICE)/equiv.stamp: $(SLICE)/place.def FORCE
	$(call stamp,$(SLICE)/place.v $(SLICE)/synth.v $(SLICE_RTL) $(EQUIV),$(EQUIV))

$(SLICE)/equiv.pass: $(SLICE)/equiv.stamp
	rm -f $@
	THREADS=$(THREADS) $(EQUIV) iqc_slice $(SLICE)/files.f $(SLICE)/place.v $(SLICE)/stages $(SLICE)/equiv \
	  > $(SLICE)/equiv.log 2>&1 || { tail -8 $(SLICE)/equiv.log; exit 1; }
	tail -1 $(SLICE)/equiv.log > $@

equiv-slice: $(SLICE)/equiv.pass

# EQUIVALENCE WITH RELEASE 1.1
# The slice's RTL of release 1.1, as the sources of the commit that took in
# its function hold it, against this synthesized slice, with each clock gate
# of the netlist read as the enable of the registers behind it. Sign-off's
# equivalence carries the proof on to the final netlist; on the placed one
# the search had not ended after 13 minutes. The test builds a slice whose
# block-sum gate opens on every valid vector, and needs the proof to fail on
# it.
RELEASE_1_1_SOURCES = e635a36
REFERENCE := build/reference
reference_list = python3 -c "import json, sys; print('\\n'.join(sys.argv[2] + f for f in json.load(open(sys.argv[1]))['files']))"

$(REFERENCE)/slice_files.f:
	rm -rf $(REFERENCE)/src
	mkdir -p $(REFERENCE)/src
	git archive $(RELEASE_1_1_SOURCES) rtl designs | tar -x -C $(REFERENCE)/src
	$(reference_list) $(REFERENCE)/src/designs/iqc_slice.json $(REFERENCE)/src/ > $@

$(REFERENCE)/equiv_slice.pass: $(SLICE)/synth.v $(REFERENCE)/slice_files.f
	rm -f $@
	THREADS=$(THREADS) EQUIV_CLOCK_GATES=as_enables $(EQUIV) iqc_slice $(REFERENCE)/slice_files.f $(SLICE)/synth.v \
	  $(SLICE)/stages $(REFERENCE)/equiv_slice > $(REFERENCE)/equiv_slice.log 2>&1 || { tail -5 $(REFERENCE)/equiv_slice.log; exit 1; }
	tail -1 $(REFERENCE)/equiv_slice.log > $@

equiv-1.1: $(REFERENCE)/equiv_slice.pass

EQUIV_BAD := build/reference/wrong_enable
equiv-1.1-test: $(REFERENCE)/slice_files.f
	rm -rf $(EQUIV_BAD)
	mkdir -p $(EQUIV_BAD)/src
	cp -r rtl $(EQUIV_BAD)/src/
	patch -p1 -s -d $(EQUIV_BAD)/src < tests/cases/equiv_wrong_enable.patch
	$(reference_list) designs/iqc_slice.json $(EQUIV_BAD)/src/ > $(EQUIV_BAD)/files.f
	$(SYNTH) iqc_slice $(EQUIV_BAD)/synth.v $(SLICE_FLOW_SDC) $(EQUIV_BAD)/stages $(EQUIV_BAD)/files.f \
	  > $(EQUIV_BAD)/synth.log 2>&1 || { tail -20 $(EQUIV_BAD)/synth.log; exit 1; }
	THREADS=$(THREADS) EQUIV_CLOCK_GATES=as_enables $(EQUIV) iqc_slice $(REFERENCE)/slice_files.f $(EQUIV_BAD)/synth.v \
	  $(EQUIV_BAD)/stages $(EQUIV_BAD)/equiv > $(EQUIV_BAD)/equiv.log 2>&1; status=$$?; tail -1 $(EQUIV_BAD)/equiv.log; \
	  if [ $$status -eq 1 ]; then echo "equiv-1.1-test: the proof fails on the wrong enable, as it must"; \
	  else echo "equiv-1.1-test: the proof ended with $$status on the wrong enable, not 1"; exit 1; fi

# TOP SYNTHESIS
# Each slice stays a box of its own at the top, to be placed as a macro. As
# at the slice, synthesis reads the layout flow's constraints, which time the
# functional and the scan paths together, as the four modes do between them.
TOP_SYNTH_CMD = $(SYNTH) carpo_iqc $(TOP)/synth.v $(TOP_FLOW_SDC) $(TOP)/stages $(TOP)/files.f iqc_slice
$(TOP)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_FLOW_SDC) tools/synth.tcl design.json,$(TOP_SYNTH_CMD))

$(TOP)/synth.v: $(TOP)/synth.stamp
	printf '%s\n' $(TOP_RTL) > $(TOP)/files.f
	rm -rf $(TOP)/stages
	$(TOP_SYNTH_CMD) > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }
	grep -E '^(wns|tns)' $(TOP)/synth.log

synth-top: $(TOP)/synth.v

# SLICE VIEWS
# Until the slice is routed, its outline, pins and timing come from its placed
# database, with ideal clocks. Each corner's view is written in a session of
# its own.
SLICE_VIEW = VIEW_SDC=constraints/iqc_slice_view.sdc ABSTRACT_ODB=$(SLICE_PLACE)
$(SLICE)/iqc_slice.lef $(SLICE)/iqc_slice_slow.lib: $(SLICE)/place.def flow/abstract_slice.tcl constraints/iqc_slice_view.sdc
	$(SLICE_VIEW) VIEW_CORNER=SS VIEW_LIBRARY=iqc_slice_slow VIEW_LIB=$(SLICE)/iqc_slice_slow.lib \
	ABSTRACT_LEF=$(SLICE)/iqc_slice.lef $(ROUTER) flow/abstract_slice.tcl > $(SLICE)/abstract.log 2>&1 \
	  || { tail -5 $(SLICE)/abstract.log; exit 1; }

$(SLICE)/iqc_slice_%.lib: $(SLICE)/place.def flow/abstract_slice.tcl constraints/iqc_slice_view.sdc
	$(SLICE_VIEW) VIEW_CORNER=$(if $(filter fast,$*),FF,TT) VIEW_LIBRARY=iqc_slice_$* VIEW_LIB=$@ \
	  $(ROUTER) flow/abstract_slice.tcl > $(SLICE)/view_$*.log 2>&1 || { tail -5 $(SLICE)/view_$*.log; exit 1; }

SLICE_VIEWS = $(SLICE)/iqc_slice.lef $(SLICE)/iqc_slice_slow.lib $(SLICE)/iqc_slice_fast.lib
views-slice: $(SLICE_VIEWS) $(SLICE)/iqc_slice_typical.lib

# TOP FLOORPLAN
TOP_FLOW_FILES = flow/carpo_iqc/config.mk flow/floorplan_top.tcl flow/pdn_top.tcl flow/bumps_top.tcl \
	flow/pin_order.csv flow/write_def.tcl flow/scan_swap.tcl $(ROUTER_SETTINGS)
TOP_ORFS = $(ORFS) NUM_CORES=$(PLACE_THREADS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/carpo_iqc/config.mk \
	WORK_HOME=$(abspath $(TOP)/orfs) PROJECT_DIR=$(PROJECT_DIR) ROUTER_SETTINGS=$(abspath $(ROUTER_SETTINGS)) \
	SDC_FILE=$(PROJECT_DIR)/$(TOP_FLOW_SDC) 'DONT_USE_CELLS=$$(TOP_DONT_USE_CELLS)'
TOP_RESULTS = $(abspath $(TOP)/orfs)/$(call PLATFORM_RESULTS,carpo_iqc)
TOP_FP = $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACE = $(TOP_RESULTS)/3_place.odb
TOP_LOGS = $(TOP)/orfs/logs/asap7/carpo_iqc/base

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(SLICE_VIEWS) FORCE
	$(call stamp,$(TOP)/synth.v $(SLICE_VIEWS) $(TOP_FLOW_FILES) $(TOP_SDC) $(TOP_FLOW_SDC),$(TOP_ORFS))

$(TOP)/floorplan.def: $(TOP)/floorplan.stamp
	python3 flow/gen_pin_order.py | cmp - flow/pin_order.csv
	rm -rf $(TOP)/orfs
	$(TOP_ORFS) $(TOP_FP) > $(TOP)/floorplan_flow.log 2>&1 || { tail -30 $(TOP)/floorplan_flow.log; exit 1; }
	grep -h FLW-0042 $(TOP_LOGS)/2_1_floorplan.log
	grep -h FLW-0011 $(TOP_LOGS)/2_1_floorplan.log
	DEF_ODB=$(TOP_FP) DEF_OUT=$@ $(ROUTER) flow/write_def.tcl > $(TOP)/floorplan_def.log 2>&1

floorplan-top: $(TOP)/floorplan.def
	python3 scripts/check_floorplan.py --level top --def $(TOP)/floorplan.def --config flow/carpo_iqc/config.mk \
	  --lef $(SLICE)/iqc_slice.lef --pin-order flow/pin_order.csv

# TOP PLACEMENT
# Global placement, scan stitching, resizing, detailed placement and setup
# repair with ideal clocks start from the saved floorplan. The report times
# the functional mode alone.
TOP_PLACE_FILES = flow/scan_stitch_top.tcl flow/scan_enable_tree.tcl flow/clock_muxes_top.tcl flow/repair_place.tcl \
	flow/report_place.tcl

$(TOP)/place.stamp: $(TOP)/floorplan.def FORCE
	$(call stamp,$(TOP)/floorplan.stamp $(TOP_PLACE_FILES),$(TOP_ORFS))

$(TOP)/place.def: $(TOP)/place.stamp
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_PLACE) \
	  > $(TOP)/place_flow.log 2>&1 || { tail -30 $(TOP)/place_flow.log; exit 1; }
	grep -h FLW-0072 $(TOP_LOGS)/3_3_place_gp.log
	PLACE_ODB=$(TOP_PLACE) PLACE_SDC=$(TOP_SDC) IQC_PERIOD=$(LAYOUT_PERIOD) PLACE_DEF=$(TOP)/place.def.new PLACE_NETLIST=$(TOP)/place.v \
	PLACE_LIBS=$(abspath $(SLICE)/iqc_slice_slow.lib) $(ROUTER) flow/report_place.tcl > $(TOP)/place_report.txt 2>&1 \
	  || { grep -E 'FLW|Error' $(TOP)/place_report.txt; exit 1; }
	grep -E '^(wns|tns)|^Design area' $(TOP)/place_report.txt
	python3 scripts/check_floorplan.py --level top --chains --def $(TOP)/place.def.new --config flow/carpo_iqc/config.mk \
	  --lef $(SLICE)/iqc_slice.lef --pin-order flow/pin_order.csv
	mv $(TOP)/place.def.new $(TOP)/place.def

place-top: $(TOP)/place.def

# ROUTED SLICE VIEWS
# The same views as above, from the routed slice on its extracted wires, with
# its tree's latency in every arc.
SLICE_FINAL_VIEWS = $(SLICE)/final_views
SLICE_FINAL_VIEW = VIEW_SDC=constraints/iqc_slice_view.sdc ABSTRACT_ODB=$(SLICE_RESULTS)/6_final.odb \
	VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef
$(SLICE_FINAL_VIEWS)/iqc_slice.lef $(SLICE_FINAL_VIEWS)/iqc_slice_slow.lib &: $(SLICE)/final.def flow/abstract_slice.tcl constraints/iqc_slice_view.sdc
	mkdir -p $(@D)
	$(SLICE_FINAL_VIEW) VIEW_CORNER=SS VIEW_LIBRARY=iqc_slice_slow VIEW_LIB=$(@D)/iqc_slice_slow.lib \
	ABSTRACT_LEF=$(@D)/iqc_slice.lef $(ROUTER) flow/abstract_slice.tcl > $(@D)/view_slow.log 2>&1 \
	  || { tail -5 $(@D)/view_slow.log; exit 1; }

$(SLICE_FINAL_VIEWS)/iqc_slice_%.lib: $(SLICE)/final.def flow/abstract_slice.tcl constraints/iqc_slice_view.sdc
	mkdir -p $(@D)
	$(SLICE_FINAL_VIEW) VIEW_CORNER=$(if $(filter fast,$*),FF,TT) VIEW_LIBRARY=iqc_slice_$* VIEW_LIB=$@ \
	  $(ROUTER) flow/abstract_slice.tcl > $(@D)/view_$*.log 2>&1 || { tail -5 $(@D)/view_$*.log; exit 1; }

views-final-slice: $(SLICE_FINAL_VIEWS)/iqc_slice.lef $(SLICE_FINAL_VIEWS)/iqc_slice_slow.lib \
	$(SLICE_FINAL_VIEWS)/iqc_slice_fast.lib $(SLICE_FINAL_VIEWS)/iqc_slice_typical.lib

# TOP CLOCK TREES
# The trees are built on the placed top, with the routed slice's views, and
# reported without repair or routing.
TOP_ROUTE_SETTINGS = DESIGN_CONFIG=$(PROJECT_DIR)/flow/carpo_iqc/route.mk \
	WORK_HOME=$(abspath $(TOP)/orfs) PROJECT_DIR=$(PROJECT_DIR) \
	REPAIR_SDC=$(PROJECT_DIR)/$(TOP_FLOW_SDC) 'DONT_USE_CELLS=$$(TOP_DONT_USE_CELLS)' \
	'CTS_ARGS=$(call TREE_LIMITS,30,70)'
TOP_ROUTE_ORFS = $(ORFS) NUM_CORES=$(ROUTE_THREADS) $(TOP_ROUTE_SETTINGS)
TOP_OLD = $(foreach file,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.sdc 3_place.odb,-o $(TOP_RESULTS)/$(file))
TOP_CTS_FILES = flow/carpo_iqc/route.mk flow/cts_top.tcl flow/balance_cts_top.tcl flow/repair_cts_top.tcl

$(TOP)/cts.stamp: $(TOP)/place.def $(SLICE_FINAL_VIEWS)/iqc_slice_slow.lib $(SLICE_FINAL_VIEWS)/iqc_slice_fast.lib FORCE
	$(call stamp,$(TOP)/place.stamp $(TOP_CTS_FILES) $(SLICE_FINAL_VIEWS)/iqc_slice_slow.lib \
	  $(SLICE_FINAL_VIEWS)/iqc_slice_fast.lib $(TOP_SDC) $(TOP_FLOW_SDC),$(TOP_ROUTE_SETTINGS))

$(TOP)/cts.done: $(TOP)/cts.stamp
	rm -f $(TOP_RESULTS)/4_*
	$(TOP_ROUTE_ORFS) $(TOP_OLD) $(TOP_RESULTS)/4_cts.odb > $(TOP)/cts_flow.log 2>&1 || { tail -30 $(TOP)/cts_flow.log; exit 1; }
	grep -hE 'FLW-010[05]' $(TOP_LOGS)/4_1_cts.log
	for corner in SS:slow FF:fast; do \
	  TREE_CORNER=$${corner%%:*} TREE_SLICE_LIB=$(SLICE_FINAL_VIEWS)/iqc_slice_$${corner##*:}.lib \
	  TREE_ODB=$(TOP_RESULTS)/4_cts.odb TREE_SDC=$(TOP_SDC) IQC_PERIOD=$(LAYOUT_PERIOD) $(ROUTER) flow/report_tree_top.tcl \
	    > $(TOP)/cts_tree_$${corner%%:*}.txt 2>&1 || exit 1; \
	  grep -h 'FLW-010[23]' $(TOP)/cts_tree_$${corner%%:*}.txt; \
	done
	cp $< $@

cts-top: views-final-slice $(TOP)/cts.done

# The same report on the routed top's extracted wires.
tree-report: $(TOP)/final.def
	for corner in SS:slow FF:fast; do \
	  TREE_CORNER=$${corner%%:*} TREE_SLICE_LIB=$(SLICE_FINAL_VIEWS)/iqc_slice_$${corner##*:}.lib \
	  TREE_ODB=$(TOP_RESULTS)/6_final.odb TREE_SPEF=$(TOP_RESULTS)/6_final.spef TREE_SDC=$(TOP_SDC) IQC_PERIOD=$(LAYOUT_PERIOD) \
	  $(ROUTER) flow/report_tree_top.tcl > $(TOP)/final_tree_$${corner%%:*}.txt 2>&1 || exit 1; \
	  grep -h 'FLW-010[23]' $(TOP)/final_tree_$${corner%%:*}.txt; \
	done

# TOP ROUTING AND GDS
# As for the slice: global routing, judged by its congestion report, then
# detailed routing, which must end with no violation, then the final report
# and the GDS, into which the routed slice's GDS is merged.
TOP_CTS = $(TOP_RESULTS)/4_cts.odb
TOP_GRT = $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTE = $(TOP_RESULTS)/5_route.odb

$(TOP)/route.stamp: $(TOP)/cts.done FORCE
	$(call stamp,$(TOP)/cts.done flow/global_route_top.tcl flow/final_rc_top.tcl,$(TOP_ROUTE_SETTINGS))

$(TOP)/route.done: $(TOP)/route.stamp
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ROUTE_ORFS) $(TOP_OLD) -o $(TOP_CTS) -o $(TOP_RESULTS)/4_cts.sdc $(TOP_GRT) \
	  > $(TOP)/grt_flow.log 2>&1 || { tail -30 $(TOP)/grt_flow.log; exit 1; }
	grep -h -A12 'Final congestion report' $(TOP_LOGS)/5_1_grt.log
	$(TOP_ROUTE_ORFS) $(TOP_OLD) -o $(TOP_CTS) -o $(TOP_RESULTS)/4_cts.sdc -o $(TOP_GRT) \
	  -o $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ROUTE) $(TOP_RESULTS)/5_route.sdc > $(TOP)/route_flow.log 2>&1 || { tail -30 $(TOP)/route_flow.log; exit 1; }
	grep -h 'Number of violations' $(TOP_LOGS)/5_2_route.log | tail -1 | grep 'violations = 0\.'
	cp $< $@

route-top: $(TOP)/route.done

# TOP ECO
# The last hold misses under sign-off's constraints are mended on the routed
# top, in every mode, on extracted wires, with endpoints found by the timer.
# The stage reads the stock route's filled database and writes 5_route.odb,
# which the final step reads, so that a rerun starts from the same input.
TOP_ECO = ECO_ODB_IN=5_3_fillcell.odb ECO_ODB_OUT=5_route.odb ECO_REPORT=$(abspath $(TOP))/eco_report.txt \
	ECO_SDC=$(PROJECT_DIR)/$(TOP_SDC) IQC_PERIOD=$(LAYOUT_PERIOD) ECO_MODES='func shift capture mbist' \
	ECO_DELAY_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_MARGIN=5 ECO_EXTRACT_ARGS='$(ROUTER_EXTRACT_ARGS)'

$(TOP)/eco.stamp: $(TOP)/route.done FORCE
	$(call stamp,$(TOP)/route.done flow/eco_routed.tcl $(TOP_SDC),$(TOP_ROUTE_SETTINGS) $(TOP_ECO))

$(TOP)/eco.done: $(TOP)/eco.stamp
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ECO) $(TOP_ROUTE_ORFS) RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_routed.tcl \
	  > $(TOP)/eco_flow.log 2>&1 || { tail -30 $(TOP)/eco_flow.log; exit 1; }
	cat $(TOP)/eco_report.txt
	cp $< $@

eco-top: $(TOP)/eco.done

# The stage must leave a clean database as it is and mend a planted miss.
eco-test:
	ROUTER_EXE=$(ROUTER_EXE) ECO_EXTRACT_ARGS='$(ROUTER_EXTRACT_ARGS)' tests/eco/run.sh $(TOP_RESULTS) \
	  $(SLICE_FINAL_VIEWS) build/eco_test

$(TOP)/final.def $(TOP)/final.gds &: $(TOP)/eco.done $(SLICE)/final.gds
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ROUTE_ORFS) $(TOP_OLD) -o $(TOP_CTS) -o $(TOP_RESULTS)/4_cts.sdc -o $(TOP_GRT) \
	  -o $(TOP_RESULTS)/5_1_grt.sdc -o $(TOP_ROUTE) -o $(TOP_RESULTS)/5_route.sdc \
	  $(TOP_RESULTS)/6_final.gds > $(TOP)/final_flow.log 2>&1 || { tail -30 $(TOP)/final_flow.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
	python3 flow/gen_bump_sources.py $(TOP)/final.def | cmp - signoff/carpo_iqc_bumps.toml

final-top: $(TOP)/final.def $(TOP)/final.gds

# STATIC IR
# No workload has run yet, so power is taken at the typical corner with an
# assumed activity: 0.25 transitions a cycle on every pin but the clocks and
# 0.5 on the inputs. Each SRAM counts 0.4 mW and each slice the power of the
# slice's own run. The limits are each level's share of the drop at 0.70 V:
# 0.3% for the slice, fed over its M6 straps, and 1.85% for the top, fed at its
# bumps.
IR_LOAD = IR_ACTIVITY=0.25 IR_INPUT_ACTIVITY=0.5
config_value = $(shell awk '$$2 == "$(2)" {print $$4}' $(1))
TOP_BUMP_PITCH := $(call config_value,flow/carpo_iqc/config.mk,TOP_BUMP_PITCH)
TOP_BUMP_PAD := $(call config_value,flow/carpo_iqc/config.mk,TOP_BUMP_PAD)

$(SLICE)/ir/report.txt: $(SLICE)/place.def flow/ir.tcl
	mkdir -p $(@D)
	IR_ODB=$(SLICE_PLACE) IR_SDC=$(SLICE_SDC) IR_OUT=$(@D) IR_LIMIT_MV=2.1 \
	IR_MACRO_POWER='u_sram?.u_macro 0.0004' $(IR_LOAD) $(ROUTER) flow/ir.tcl > $@.new 2>&1 \
	  || { grep -E 'FLW|Error' $@.new; exit 1; }
	grep -E 'FLW-008[012]' $@.new
	mv $@.new $@

$(TOP)/ir/report.txt: $(TOP)/place.def $(SLICE)/ir/report.txt $(SLICE)/iqc_slice_typical.lib flow/ir.tcl
	mkdir -p $(@D)
	IR_ODB=$(TOP_PLACE) IR_SDC=$(TOP_SDC) IR_OUT=$(@D) IR_LIMIT_MV=12.95 \
	IR_LIBS=$(SLICE)/iqc_slice_typical.lib IR_BUMP_PITCH=$(TOP_BUMP_PITCH) IR_BUMP_PAD=$(TOP_BUMP_PAD) \
	IR_MACRO_POWER="u_slice? $$(awk '{print $$1 / 1000}' $(SLICE)/ir/power_mw.txt)" $(IR_LOAD) \
	  $(ROUTER) flow/ir.tcl > $@.new 2>&1 || { grep -E 'FLW|Error' $@.new; exit 1; }
	grep -E 'FLW-008[012]' $@.new
	mv $@.new $@

ir: $(SLICE)/ir/report.txt $(TOP)/ir/report.txt

# PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
$(SLICE)/place.png: $(SLICE)/place.def
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.25 $(PICTURE) > $(SLICE)/picture.log 2>&1

$(TOP)/floorplan.png: $(TOP)/floorplan.def $(SLICE)/iqc_slice.lef
	PICTURE_LEFS=$(abspath $(SLICE)/iqc_slice.lef) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
	  PICTURE_RESOLUTION=0.6 $(PICTURE) > $(TOP)/picture.log 2>&1

$(TOP)/place.png: $(TOP)/place.def $(SLICE)/iqc_slice.lef
	PICTURE_LEFS=$(abspath $(SLICE)/iqc_slice.lef) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
	  PICTURE_RESOLUTION=0.6 $(PICTURE) > $(TOP)/picture_place.log 2>&1

$(SLICE)/final.png: $(SLICE)/final.def
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.25 $(PICTURE) > $(SLICE)/picture_final.log 2>&1

$(TOP)/final.png: $(TOP)/final.def $(SLICE_FINAL_VIEWS)/iqc_slice.lef
	PICTURE_LEFS=$(abspath $(SLICE_FINAL_VIEWS)/iqc_slice.lef) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
	  PICTURE_RESOLUTION=0.6 $(PICTURE) > $(TOP)/picture_final.log 2>&1

# The routed top with the cells of both levels coloured by unit, under no wire.
PICTURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
$(TOP)/units.png: $(TOP)/final.def $(SLICE)/final.def $(SLICE_FINAL_VIEWS)/iqc_slice.lef scripts/unit_picture.py
	python3 scripts/unit_picture.py --top-def $(TOP)/final.def --slice-def $(SLICE)/final.def \
	  --lef $(SLICE_FINAL_VIEWS)/iqc_slice.lef --lef $(PICTURE_LEF_DIR)/fakeram7_64x256.lef \
	  $(foreach vt,L R SL,--lef $(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --out $@

pictures: $(SLICE)/place.png $(TOP)/floorplan.png $(TOP)/place.png $(SLICE)/final.png $(TOP)/final.png $(TOP)/units.png

# EARLY SIGN-OFF
# Constraints and taps in every mode, on the slice's placed DEF and on the
# top's netlist.
early: $(SLICE)/place.def $(TOP)/synth.v grade-designs
	signoff run signoff/iqc_slice.toml --early $(SLICE)/place.def --out $(SLICE)/early -j $(THREADS)
	signoff run signoff/iqc_slice_1200.toml --early $(SLICE)/place.def --out $(SLICE)/early_1200 -j $(THREADS)
	signoff run signoff/carpo_iqc.toml --early $(TOP)/synth.v --out $(TOP)/early -j $(THREADS)
	signoff run signoff/carpo_iqc_1200.toml --early $(TOP)/synth.v --out $(TOP)/early_1200 -j $(THREADS)

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(SLICE)/place.def
	python3 scripts/check_floorplan.py --def $(SLICE)/place.def --config flow/iqc_slice/config.mk \
	  --report $(SLICE)/place_report.txt

include flow/handoff.mk

# FLAT TIMING
# The top's final netlist with each slice linked as its own gate netlist, on
# each level's extracted wires from its sign-off run, in every mode at SS and
# FF, one session a mode and corner, at both grades' periods: build/flat at
# 889 ps and build/flat_1200 at 833 ps. The inputs are copied first, since a
# later sign-off run empties its folder.
FLAT := build/flat
FLAT_TOP_NETLIST ?= build/signoff/carpo_iqc/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/carpo_iqc/parasitics
FLAT_SLICE_NETLIST ?= build/signoff/iqc_slice/layout/final.v
FLAT_SLICE_SPEF ?= build/signoff/iqc_slice/parasitics
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SLICE_VIEWS ?= $(SLICE_FINAL_VIEWS)
FLAT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLAT_LEFS = $(addprefix $(FLAT_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
	fakeram7_64x256.lef) $(FLAT)/inputs/slice.lef
# The port budgets are resolved per mode and corner in a session of the top
# alone, in OpenROAD's timer: the router's own timer picked other reference
# registers than sign-off's, a few tenths of a picosecond apart.
BUDGET_STA = openroad -no_splash -no_init -threads 1 -exit
FLAT_ARGS = --router "$(ROUTER)" --budget-sta "$(BUDGET_STA)" --sdc $(TOP_SDC) --lib-dir $(FLAT_LIB_DIR) \
	--sram-lib $(FLAT_LIB_DIR)/fakeram7_64x256.lib --slice-netlist $(FLAT)/inputs/slice.v \
	--slice-spef SS=$(FLAT)/inputs/slice_SS.spef --slice-spef FF=$(FLAT)/inputs/slice_FF.spef \
	--slice-lib SS=$(FLAT)/inputs/slice_slow.lib --slice-lib FF=$(FLAT)/inputs/slice_fast.lib \
	$(addprefix --lef ,$(FLAT_LEFS))
flat-timing flat-estimate flat-test: THREADS := 4

flat-inputs:
	mkdir -p $(FLAT)/inputs
	cp $(FLAT_SLICE_NETLIST) $(FLAT)/inputs/slice.v
	cp $(FLAT_SLICE_SPEF)/SS.spef $(FLAT)/inputs/slice_SS.spef
	cp $(FLAT_SLICE_SPEF)/FF.spef $(FLAT)/inputs/slice_FF.spef
	cp $(FLAT_SLICE_VIEWS)/iqc_slice_slow.lib $(FLAT)/inputs/slice_slow.lib
	cp $(FLAT_SLICE_VIEWS)/iqc_slice_fast.lib $(FLAT)/inputs/slice_fast.lib
	cp $(FLAT_SLICE_VIEWS)/iqc_slice.lef $(FLAT)/inputs/slice.lef

flat-timing: flat-inputs
	cp $(FLAT_TOP_NETLIST) $(FLAT)/inputs/top.v
	cp $(FLAT_TOP_SPEF)/SS.spef $(FLAT)/inputs/top_SS.spef
	cp $(FLAT_TOP_SPEF)/FF.spef $(FLAT)/inputs/top_FF.spef
	IQC_PERIOD=889 python3 scripts/flat_timing.py $(FLAT_ARGS) --top-netlist $(FLAT)/inputs/top.v \
	  --top-spef SS=$(FLAT)/inputs/top_SS.spef --top-spef FF=$(FLAT)/inputs/top_FF.spef --out $(FLAT)
	IQC_PERIOD=833 python3 scripts/flat_timing.py $(FLAT_ARGS) --top-netlist $(FLAT)/inputs/top.v \
	  --top-spef SS=$(FLAT)/inputs/top_SS.spef --top-spef FF=$(FLAT)/inputs/top_FF.spef --out $(FLAT)_1200

# Before the top's sign-off run, the placed top without its wires gives an
# estimate, which is never a pass.
flat-estimate: flat-inputs
	cp $(TOP)/place.v $(FLAT)/inputs/top_place.v
	python3 scripts/flat_timing.py $(FLAT_ARGS) --top-netlist $(FLAT)/inputs/top_place.v --no-top-spef \
	  --out $(FLAT)/estimate

# The script must fail on each of the test's bad inputs, on the placed top and
# on the routed top with its wires, where a boundary net read twice or not at
# all must fail too.
flat-test: flat-inputs
	cp $(TOP)/place.v $(FLAT)/inputs/top_place.v
	cp $(FLAT_TOP_NETLIST) $(FLAT)/inputs/top.v
	cp $(FLAT_TOP_SPEF)/SS.spef $(FLAT)/inputs/top_SS.spef
	ROUTER="$(ROUTER)" BUDGET_STA="$(BUDGET_STA)" tests/flat_timing/run.sh $(FLAT)/inputs/top_place.v \
	  $(FLAT)/inputs/slice.v $(FLAT)/inputs/slice_SS.spef $(FLAT)/inputs/slice_slow.lib \
	  $(FLAT)/inputs/slice.lef $(FLAT)/test $(FLAT)/inputs/top.v $(FLAT)/inputs/top_SS.spef

# VIEW CHECK
# Each level's hand-off views against each other and the layout. The GDS is
# read with KLayout's Python module.
VIEW_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEW_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
view-check: views-final-slice views-top
	@status=0; \
	$(VIEW_PYTHON) scripts/compare_views.py --cell iqc_slice --layer-map $(VIEW_LAYERS) \
	  --lef $(SLICE_FINAL_VIEWS)/iqc_slice.lef --gds $(SLICE)/final.gds --def $(SLICE)/final.def \
	  --netlist build/signoff/iqc_slice/layout/final.v --pg-netlist build/signoff/iqc_slice/layout/final.pg.v \
	  $(foreach corner,slow typical fast,--lib $(SLICE_FINAL_VIEWS)/iqc_slice_$(corner).lib) || status=1; \
	$(VIEW_PYTHON) scripts/compare_views.py --cell carpo_iqc --layer-map $(VIEW_LAYERS) \
	  --lef $(TOP_VIEWS)/carpo_iqc.lef --gds $(TOP)/final.gds --def $(TOP)/final.def \
	  --netlist build/signoff/carpo_iqc/layout/final.v \
	  --pg-netlist build/signoff/carpo_iqc/layout/final.pg.v \
	  $(foreach corner,slow typical fast,--lib $(TOP_VIEWS)/carpo_iqc_$(corner).lib) \
	  --pin-order flow/pin_order.csv || status=1; \
	exit $$status

# The comparison must fail on views with a pin moved or dropped.
view-check-test: views-top
	VIEW_PYTHON=$(VIEW_PYTHON) tests/compare_views/run.sh build/checks/views_test carpo_iqc \
	  $(TOP_VIEWS)/carpo_iqc.lef $(TOP)/final.gds build/signoff/carpo_iqc/layout/final.v \
	  build/signoff/carpo_iqc/layout/final.pg.v $(TOP_VIEWS)/carpo_iqc_slow.lib \
	  $(TOP_VIEWS)/carpo_iqc_typical.lib $(TOP_VIEWS)/carpo_iqc_fast.lib flow/pin_order.csv

# ABSTRACT AGAINST 1.3
# The top's abstract must equal release 1.3's, pins and obstructions alike
# (1.3's equals 1.2's and 1.1's), and its timing models' port arcs are listed
# against 1.3's models, which releases/1.3 keeps. A pin or an arc that only
# one model has fails, unless it is named as new. Tables are read up to 12 fF of output net capacitance, the
# port's own wire and sign-off's 4 fF load, since the writer reaches 184 fF,
# far beyond any load in the chip. The reference views carry no line that
# names the program that wrote them, and the first comment line of the
# current LEF, which does, is left out of the comparison.
ABSTRACT_CHECK = build/checks/abstract
ABSTRACT_MAX_LOAD = 12
ABSTRACT_REFERENCE = releases/1.3
# Release 1.4 gates out_valid and pkt_out_valid with the asynchronous reset,
# so its models have an arc from rst_n to each, as they had to pkt_in_ready.
ABSTRACT_NEW_ARCS = --new-arc out_valid:rst_n --new-arc pkt_out_valid:rst_n
abstract-check: views-top
	mkdir -p $(ABSTRACT_CHECK)
	! grep -l 'generated-by' releases/*/carpo_iqc.lef
	for lib in releases/*/*.lib.xz; do ! xz -dc $$lib | grep -q 'generated-by' || { echo "$$lib names its writer"; exit 1; }; done
	grep -v '^#' $(ABSTRACT_REFERENCE)/carpo_iqc.lef > $(ABSTRACT_CHECK)/released.lef
	grep -v '^#' $(TOP_VIEWS)/carpo_iqc.lef > $(ABSTRACT_CHECK)/current.lef
	cmp $(ABSTRACT_CHECK)/released.lef $(ABSTRACT_CHECK)/current.lef && echo "abstract: the LEF equals release 1.3's"
	cmp releases/1.2/carpo_iqc.lef releases/1.3/carpo_iqc.lef && echo "abstract: release 1.3's LEF equals release 1.2's"
	cmp releases/1.1/carpo_iqc.lef releases/1.2/carpo_iqc.lef && echo "abstract: release 1.2's LEF equals release 1.1's"
	@status=0; \
	for lib in $(notdir $(TOP_VIEW_LIBS)); do \
	  echo "$$lib:"; \
	  python3 scripts/compare_liberty.py $(ABSTRACT_REFERENCE)/$$lib.xz $(TOP_VIEWS)/$$lib --max-load $(ABSTRACT_MAX_LOAD) \
	    $(ABSTRACT_NEW_ARCS) > $(ABSTRACT_CHECK)/$${lib%.lib}.txt || status=1; \
	  sed 's/^/  /' $(ABSTRACT_CHECK)/$${lib%.lib}.txt | head -6; \
	done; \
	tests/compare_liberty/run.sh $(TOP_VIEWS)/carpo_iqc_fast.lib $(ABSTRACT_CHECK)/test || status=1; \
	exit $$status

# ATTRIBUTION
# Cells, cell area and functional power of both levels by unit and class,
# and the top's repair buffers by path kind, stage and net length. The
# defaults read the current build; a release's inputs are given on the
# command line (see runs/026_attribution.rst).
ATTR_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
ATTR_TOP_SYNTH ?= $(TOP)/synth.v
ATTR_STAGES ?= $(TOP_RESULTS)
ATTR_LOGS ?= $(abspath $(TOP)/orfs)/logs/asap7/carpo_iqc/base
ATTR_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
ATTR_SLICE_SYNTH ?= $(SLICE)/synth.v
ATTR_TOP_RUN ?= build/signoff/carpo_iqc
ATTR_TOP_CONFIG ?= signoff/carpo_iqc.toml
ATTR_SLICE_RUN ?= build/signoff/iqc_slice
ATTR_SLICE_CONFIG ?= signoff/iqc_slice.toml
ATTR_LIBERTY ?= $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib)
ATTR_OUT ?= build/attribution

.PHONY: attribution attribution-test
attribution:
	python3 scripts/attribute_cells.py --router "$(ROUTER)" --top-db $(ATTR_TOP_DB) --top-synth $(ATTR_TOP_SYNTH) \
	  --top-rtl rtl/carpo_iqc.sv --slice-db $(ATTR_SLICE_DB) --slice-synth $(ATTR_SLICE_SYNTH) \
	  --slice-rtl rtl/iqc_slice.sv --out $(ATTR_OUT) > $(ATTR_OUT).log
	python3 scripts/repair_buffers.py --router "$(ROUTER)" --layout $(ATTR_TOP_DB) --cells $(ATTR_OUT)/cells.csv \
	  --top-rtl rtl/carpo_iqc.sv --stages $(ATTR_STAGES) --logs $(ATTR_LOGS) --out $(ATTR_OUT) >> $(ATTR_OUT).log
	python3 scripts/attribute_power.py --cells $(ATTR_OUT)/cells.csv --top-run $(ATTR_TOP_RUN) \
	  --slice-run $(ATTR_SLICE_RUN) --top-config $(ATTR_TOP_CONFIG) --slice-config $(ATTR_SLICE_CONFIG) \
	  --liberty $(ATTR_LIBERTY) --out $(ATTR_OUT) >> $(ATTR_OUT).log
	@grep -h -A3 "^Top: cells" $(ATTR_OUT)/cells.txt; grep -h "PASS\|FAIL" $(ATTR_OUT)/*.txt

# The SLVT share per level and unit, from the attribution's cell table.
.PHONY: slvt-by-unit
slvt-by-unit: attribution
	mkdir -p build/checks
	python3 scripts/slvt_by_unit.py $(ATTR_OUT)/cells.csv > build/checks/slvt_by_unit.txt; \
	  status=$$?; cat build/checks/slvt_by_unit.txt; exit $$status

attribution-test:
	bash tests/attribution/run.sh build/unit/attribution

# HOLD ON THE SLICES' OUTPUTS
# The worst hold path through every sample and moment output of the slices,
# on the routed top and the extracted wires of its sign-off run, at FF and SS,
# with the clock arrivals, the slices' output arcs and the hold buffers
# summed up. A release's inputs are given on the command line.
HOLD_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
HOLD_TOP_SPEF ?= build/signoff/carpo_iqc/parasitics
HOLD_SLICE_VIEWS ?= $(SLICE_FINAL_VIEWS)
HOLD_OUT ?= build/checks/slice_output_hold
.PHONY: slice-output-hold
slice-output-hold:
	mkdir -p $(HOLD_OUT)
	for corner in SS:slow FF:fast; do \
	  HOLD_CORNER=$${corner%%:*} HOLD_SLICE_LIB=$(HOLD_SLICE_VIEWS)/iqc_slice_$${corner##*:}.lib HOLD_ODB=$(HOLD_TOP_ODB) \
	  HOLD_SPEF=$(HOLD_TOP_SPEF)/$${corner%%:*}.spef HOLD_SDC=$(TOP_SDC) HOLD_OUT=$(HOLD_OUT)/$${corner%%:*} \
	  $(ROUTER) scripts/slice_output_hold.tcl > $(HOLD_OUT)_$${corner%%:*}.log 2>&1 || exit 1; \
	done
	python3 scripts/slice_output_hold.py $(HOLD_OUT)/FF $(HOLD_OUT)/SS | tee $(HOLD_OUT).txt

# CROSSTALK BOUND
# An estimate, not sign-off: the worst 200 setup endpoints at SS and hold
# endpoints at FF of each level in func at 833 ps, with the extraction's
# coupling capacitance read at a Miller factor of 2 for setup and 0 for hold
# in place of sign-off's grounded reading. It leaves out timing windows,
# slew changes on the victim beyond the lumped load, and the slices' own
# nets at the top, which their views hold.
XTALK = build/checks/crosstalk
XTALK_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
# $(call xtalk_session,LEVEL,CORNER,DELAY,FACTOR,COUNT,ODB,SDC,LIBS)
xtalk_session = IQC_PERIOD=833 XTALK_CORNER=$(2) XTALK_DELAY=$(3) XTALK_FACTOR=$(4) XTALK_COUNT=$(5) \
	XTALK_ODB=$(6) XTALK_SPEF=build/signoff/$(1)_1200/parasitics/$(2).spef XTALK_SDC=$(7) XTALK_LIBS="$(8)" \
	XTALK_OUT=$(XTALK)/$(1)_$(2)_$(4).tsv $(ROUTER) scripts/crosstalk_bound.tcl > $(XTALK)/$(1)_$(2)_$(4).log 2>&1
.PHONY: crosstalk-bound
crosstalk-bound:
	mkdir -p $(XTALK)
	$(call xtalk_session,iqc_slice,SS,max,1,200,$(SLICE_RESULTS)/6_final.odb,$(SLICE_SDC),$(XTALK_SRAM_LIB))
	$(call xtalk_session,iqc_slice,SS,max,2,5000,$(SLICE_RESULTS)/6_final.odb,$(SLICE_SDC),$(XTALK_SRAM_LIB))
	$(call xtalk_session,iqc_slice,FF,min,1,200,$(SLICE_RESULTS)/6_final.odb,$(SLICE_SDC),$(XTALK_SRAM_LIB))
	$(call xtalk_session,iqc_slice,FF,min,0,5000,$(SLICE_RESULTS)/6_final.odb,$(SLICE_SDC),$(XTALK_SRAM_LIB))
	$(call xtalk_session,carpo_iqc,SS,max,1,200,$(TOP_RESULTS)/6_final.odb,$(TOP_SDC),$(SLICE_FINAL_VIEWS)/iqc_slice_slow.lib)
	$(call xtalk_session,carpo_iqc,SS,max,2,5000,$(TOP_RESULTS)/6_final.odb,$(TOP_SDC),$(SLICE_FINAL_VIEWS)/iqc_slice_slow.lib)
	$(call xtalk_session,carpo_iqc,FF,min,1,200,$(TOP_RESULTS)/6_final.odb,$(TOP_SDC),$(SLICE_FINAL_VIEWS)/iqc_slice_fast.lib)
	$(call xtalk_session,carpo_iqc,FF,min,0,5000,$(TOP_RESULTS)/6_final.odb,$(TOP_SDC),$(SLICE_FINAL_VIEWS)/iqc_slice_fast.lib)
	@status=0; rm -f $(XTALK).txt; for level in iqc_slice carpo_iqc; do \
	  python3 scripts/crosstalk_bound.py --label $$level --kind setup \
	    --nominal $(XTALK)/$${level}_SS_1.tsv --bounded $(XTALK)/$${level}_SS_2.tsv >> $(XTALK).txt || status=1; \
	  python3 scripts/crosstalk_bound.py --label $$level --kind hold \
	    --nominal $(XTALK)/$${level}_FF_1.tsv --bounded $(XTALK)/$${level}_FF_0.tsv >> $(XTALK).txt || status=1; \
	done; cat $(XTALK).txt; exit $$status

# POWER ESTIMATE
# The top's power on a routed layout before its sign-off run, with the
# toggles of an earlier sign-off run taken by pin name. Gates that the new
# layout added or renamed take what the timer propagates, so this is an
# estimate that only serves to compare layouts of one netlist.
POWER_ESTIMATE_ACTIVITY ?= build/signoff/carpo_iqc/activity/activity.tcl
.PHONY: power-estimate
power-estimate:
	POWER_ODB=$(TOP_RESULTS)/6_final.odb POWER_SDC=$(TOP_SDC) POWER_LIBS=$(abspath $(SLICE_FINAL_VIEWS))/iqc_slice_typical.lib \
	POWER_SPEF=$(TOP_RESULTS)/6_final.spef POWER_ACTIVITY=$(POWER_ESTIMATE_ACTIVITY) $(ROUTER) scripts/power_estimate.tcl

# CELL COUNT
# The top's target of release 1.2 is 37,000 cells, against 46,617 in 1.1.
TOP_CELL_TARGET = 37000
# The routed cells of each level by class, the block's total against the
# estimate, and the top's hold buffers by the class of path they delay.
# The synthesized netlists tell which cells repair resized.
cell-count:
	mkdir -p build/checks
	@status=0; \
	python3 scripts/count_cells.py --slice-def $(SLICE)/final.def --top-def $(TOP)/final.def \
	  --slice-synth $(SLICE)/synth.v --top-synth $(TOP)/synth.v --top-target $(TOP_CELL_TARGET) \
	  > build/checks/cell_count.txt || status=1; \
	python3 scripts/hold_buffers.py $(TOP)/final.def > build/checks/hold_buffers.txt || status=1; \
	cat build/checks/cell_count.txt build/checks/hold_buffers.txt; exit $$status

cell-count-test:
	tests/count_cells/run.sh $(SLICE)/final.def $(TOP)/final.def build/checks/cell_count_test

# IR MAPS
# Static IR drop of both levels under both loads from the sign-off runs, with
# the densest scan flops of each phase group outlined, for each grade.
ir-maps:
	python3 scripts/ir_maps.py --run build/signoff/iqc_slice --run build/signoff/iqc_slice-shift \
	  --run build/signoff/carpo_iqc --run build/signoff/carpo_iqc-shift \
	  --top-def $(TOP)/final.def --slice-def $(SLICE)/final.def --lef $(SLICE_FINAL_VIEWS)/iqc_slice.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef --out build/ir_maps
	python3 scripts/ir_maps.py --run build/signoff/iqc_slice_1200 --run build/signoff/iqc_slice_1200-shift \
	  --run build/signoff/carpo_iqc_1200 --run build/signoff/carpo_iqc_1200-shift \
	  --top-def $(TOP)/final.def --slice-def $(SLICE)/final.def --lef $(SLICE_FINAL_VIEWS)/iqc_slice.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef --out build/ir_maps_1200

# CROSSING TABLE
# Setup and hold into and out of every lockup in shift and capture at SS and
# FF, in the flat session on the inputs and budgets of the last flat timing.
crossing-table: THREADS := 4
crossing-table:
	python3 scripts/crossing_table.py --router "$(ROUTER)" --flat $(FLAT) --lib-dir $(FLAT_LIB_DIR) \
	  --sram-lib $(FLAT_LIB_DIR)/fakeram7_64x256.lib --signoff build/signoff/carpo_iqc/timing --out build/crossings

# RESULT CHECKS
# SLVT share, slice utilization, SRAM power and IR of both levels under both
# loads, read from the final layouts and the sign-off runs, once for each
# grade: build/checks/results.txt at 1.125 GHz and results_1200.txt at 1.2.
check-results:
	@status=0; \
	python3 scripts/check_results.py --out build/checks/results.txt all --top-def $(TOP)/final.def \
	  --top-level carpo_iqc || status=1; \
	python3 scripts/check_results.py --out build/checks/results_1200.txt all --top-def $(TOP)/final.def \
	  --slice-level iqc_slice_1200 --top-level carpo_iqc_1200 || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Every step runs and reports, and any failure fails the whole, so that a red
# testbench does not land.
# UNIT TESTS
unit:
	python3 -m pytest -q -p no:cacheprovider tests/model
	python3 -m pytest -q -p no:cacheprovider tests/check_results tests/ir_maps tests/crossing_table
	sh tests/solver/run.sh
	OUT=build/unit/bist bash tests/bist/run.sh
	OUT=build/unit/coef_bank bash tests/coef_bank/run.sh
	OUT=build/unit/regs bash tests/regs/run.sh
	OUT=build/unit/core_reset bash tests/core_reset/run.sh
	OUT=build/unit/packet_flight bash tests/packet_flight/run.sh
	OUT=build/unit/mbist_reset bash tests/mbist_reset/run.sh
	OUT=build/unit/test_sync bash tests/test_sync/run.sh
	bash tests/attribution/run.sh build/unit/attribution
	bash tests/reg_slack/run.sh

# BENCH FAULTS
# The top-level testbench on faulty copies of the RTL, for checks of the bench
# that no mutant of sign-off's was seen to trip. It builds the bench once a
# fault (about five minutes), so it runs with the full flow, not in CI.
bench-fault-test:
	OUT=build/unit/bench_faults BENCH_JOBS=$(THREADS) bash tests/bench_faults/run.sh

# FUNCTION
# The testbench and its mutants at both levels; the slice is tested where it
# stands in the top's bench.
function:
	@status=0; \
	signoff run signoff/iqc_slice.toml --only lock,design,bench,mutants --out $(SLICE)/ci -j $(FUNCTION_THREADS) || status=1; \
	signoff run signoff/carpo_iqc.toml --only lock,design,bench,mutants --out $(TOP)/ci -j $(FUNCTION_THREADS) || status=1; \
	exit $$status

# LAYOUT
# Synthesis, the slice through placement and repair, its equivalence, the top
# through placement, IR at placement, early sign-off, the layout targets, and
# the scan, reset and MBIST simulations on the placed netlists.
layout:
	@status=0; \
	$(MAKE) -k place-slice synth-top || status=1; \
	$(MAKE) -k equiv-slice early check-floorplan place-top ir || status=1; \
	$(MAKE) -k scan-sim reset-sim reset-sim-netlist mbist-sim || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side, and every step runs
# and reports before any failure fails the whole.
FUNCTION_THREADS ?= 6
ci:
	@status=0; \
	$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory unit || status=1; \
	$(MAKE) --no-print-directory layout || status=1; \
	wait $$function_pid || status=1; \
	cat build/ci_function.log; \
	exit $$status

# REGISTER-TO-REGISTER SETUP
# Target of release 1.3: at least +15 ps register to register at SS in
# every mode, at both levels and in both grades, read from the sign-off
# runs' timing tables. Sign-off's own worst figure also counts the lockup
# latches, which borrow time and stand at 0 ps.
REG_SLACK_MIN_PS = 15
REG_SLACK_RUNS = iqc_slice iqc_slice_1200 carpo_iqc carpo_iqc_1200
.PHONY: reg-slack
reg-slack:
	mkdir -p build/checks
	@status=0; \
	for run in $(REG_SLACK_RUNS); do \
	  python3 scripts/reg_slack.py --run build/signoff/$$run --min-ps $(REG_SLACK_MIN_PS) \
	    > build/checks/reg_slack_$$run.txt || status=1; \
	  cat build/checks/reg_slack_$$run.txt; \
	done; exit $$status

# FULL FLOW
# Both levels to GDS, whole sign-off runs of both in both speed grades, the
# shift-load runs for IR, the project's own checks on the final netlists, the
# hand-off views, and the checks against earlier releases: abstract, port
# arcs and the slice's RTL. Every step runs and reports before any failure
# fails the whole. The top is laid out while the slice is signed off. The two
# grades' runs of a level go side by side, each logged in build/signoff_NAME.log,
# and the top's after the slice's, whose reports they read.
FINAL_NETLISTS = TEST_TOP_NETLIST=build/signoff/carpo_iqc/layout/final.v \
	TEST_SLICE_NETLIST=build/signoff/iqc_slice/layout/final.v TEST_OUT=build/dft/final
SIGNOFF_THREADS ?= 6
TOP_SIGNOFF_THREADS ?= 7
# After a change that moves the main figures, SIGNOFF_RECORD=--record renews
# runs/signoff.csv, which is then committed.
SIGNOFF_RECORD ?=

signoff:
	@status=0; \
	$(MAKE) final-slice views-final-slice grade-designs || exit 1; \
	$(MAKE) final-top > build/final_top.log 2>&1 & top_pid=$$!; \
	signoff run signoff/iqc_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > build/signoff_iqc_slice.log 2>&1 & first=$$!; \
	signoff run signoff/iqc_slice_1200.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > build/signoff_iqc_slice_1200.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 3 build/signoff_iqc_slice.log build/signoff_iqc_slice_1200.log; \
	signoff run signoff/iqc_slice_shift.toml --only power,ir --out build/signoff/iqc_slice-shift -j $(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/iqc_slice_1200_shift.toml --only power,ir --out build/signoff/iqc_slice_1200-shift -j $(SIGNOFF_THREADS) || status=1; \
	wait $$top_pid || { tail -30 build/final_top.log; exit 1; }; \
	signoff run signoff/carpo_iqc.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_RECORD) > build/signoff_carpo_iqc.log 2>&1 & first=$$!; \
	signoff run signoff/carpo_iqc_1200.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_RECORD) > build/signoff_carpo_iqc_1200.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 3 build/signoff_carpo_iqc.log build/signoff_carpo_iqc_1200.log; \
	signoff run signoff/carpo_iqc_shift.toml --only power,ir --out build/signoff/carpo_iqc-shift -j $(TOP_SIGNOFF_THREADS) || status=1; \
	signoff run signoff/carpo_iqc_1200_shift.toml --only power,ir --out build/signoff/carpo_iqc_1200-shift -j $(TOP_SIGNOFF_THREADS) || status=1; \
	$(MAKE) -k reg-slack flat-timing flat-test check-results cell-count ir-maps slice-output-hold crosstalk-bound \
	  slvt-by-unit $(TOP)/units.png || status=1; \
	$(MAKE) -k crossing-table || status=1; \
	$(MAKE) -k scan-sim reset-sim-netlist mbist-sim $(FINAL_NETLISTS) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k view-check view-check-test eco-test chain-description-test abstract-check equiv-1.1 \
	  equiv-1.1-test bench-fault-test || status=1; \
	exit $$status

clean:
	rm -rf $(SLICE) $(TOP)

FORCE:
