# RELEASE
# The release that the hand-off's manifest names
RELEASE ?= 1.4

# TOP VIEWS
# The routed top's LEF and its timing models of func, shift and capture at
# SS, TT and FF. Each model is written in a session of its own with the
# slices' view of the same corner, from an SDC without the inputs' driving
# cell, and SIGNOFF_MODE picks the mode. The func models keep the names
# carpo_iqc_slow.lib, carpo_iqc_typical.lib and carpo_iqc_fast.lib, and the
# test models are carpo_iqc_shift_slow.lib and so on.
TOP_VIEWS = $(TOP)/views
TOP_VIEW_MODES = func shift capture
TOP_VIEW_CORNERS = slow typical fast
top_view_name = carpo_iqc_$(if $(filter func,$(1)),,$(1)_)$(2)
TOP_VIEW_LIBS = $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),\
	$(TOP_VIEWS)/$(call top_view_name,$(mode),$(corner)).lib))
TOP_VIEW_INPUTS = $(TOP)/final.def flow/abstract_top.tcl constraints/carpo_iqc_view.sdc $(TOP_SDC)
TOP_VIEW = VIEW_SDC=constraints/carpo_iqc_view.sdc ABSTRACT_ODB=$(TOP_RESULTS)/6_final.odb \
	VIEW_SPEF=$(TOP_RESULTS)/6_final.spef

# $(call view_mode,STEM) and $(call view_corner,STEM) for a stem such as
# typical or shift_fast
view_mode = $(if $(findstring _,$(1)),$(firstword $(subst _, ,$(1))),func)
view_corner = $(lastword $(subst _, ,$(1)))
view_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
view_clocks = $(if $(filter func,$(1)),clk tck,scan_clk0 scan_clk1 scan_clk2 scan_clk3 tck)

# A model must give every clock of its mode a tree latency, and setup, hold
# and clock-to-output arcs at the ports.
define check_view
	for clock in $(call view_clocks,$(2)); do \
	  sed -n "/^    pin(\"$$clock\") {/,/^    }/p" $(1) | grep -q max_clock_tree_path \
	    || { echo "$(1): no latency on $$clock"; exit 1; }; \
	done
	for arc in setup_rising hold_rising rising_edge; do \
	  grep -q "timing_type : $$arc;" $(1) || { echo "$(1): no $$arc arc"; exit 1; }; \
	done
endef

$(TOP_VIEWS)/carpo_iqc.lef $(TOP_VIEWS)/carpo_iqc_slow.lib &: $(TOP_VIEW_INPUTS)
	mkdir -p $(@D)
	$(TOP_VIEW) SIGNOFF_MODE=func VIEW_CORNER=SS VIEW_LIBRARY=carpo_iqc_slow VIEW_LIB=$(@D)/carpo_iqc_slow.lib \
	VIEW_SLICE_LIB=$(SLICE_FINAL_VIEWS)/iqc_slice_slow.lib ABSTRACT_LEF=$(@D)/carpo_iqc.lef \
	  $(ROUTER) flow/abstract_top.tcl > $(@D)/view_slow.log 2>&1 || { tail -5 $(@D)/view_slow.log; exit 1; }
	grep -E '^M[89]: ' $(@D)/view_slow.log
	$(call check_view,$(@D)/carpo_iqc_slow.lib,func)

$(TOP_VIEWS)/carpo_iqc_%.lib: $(TOP_VIEW_INPUTS)
	mkdir -p $(@D)
	$(TOP_VIEW) SIGNOFF_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_kit_corner,$(call view_corner,$*)) \
	VIEW_LIBRARY=carpo_iqc_$* VIEW_LIB=$@ VIEW_SLICE_LIB=$(SLICE_FINAL_VIEWS)/iqc_slice_$(call view_corner,$*).lib \
	  $(ROUTER) flow/abstract_top.tcl > $(@D)/view_$*.log 2>&1 || { tail -5 $(@D)/view_$*.log; exit 1; }
	$(call check_view,$@,$(call view_mode,$*))

views-top: $(TOP_VIEWS)/carpo_iqc.lef $(TOP_VIEW_LIBS)

# HAND-OFF
# Each level's GDS, LEF, timing models, netlists, extracted wires a corner
# and SDC a mode, with the top's pin order, chain description and notes, a
# manifest and the files' hashes. Netlists, wires and SDC are taken from each
# level's sign-off run. The logical netlist is sign-off's own. The physical
# one, with the supply pins and the taps, fill, decaps and tie cells, is
# written from the DEF that sign-off wrote of the database that LVS traced.
# The chain description comes from the scan simulation, which must have run
# on the same netlists.
HANDOFF := build/handoff
HANDOFF_LOGS = $(HANDOFF)_logs
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_SCAN ?= build/dft/final/scan
HANDOFF_MODES = func shift capture mbist
HANDOFF_CORNERS = SS TT FF
SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
SLICE_VIEW_LEF = $(abspath $(SLICE_FINAL_VIEWS)/iqc_slice.lef)
SLICE_VIEW_LIB = $(abspath $(SLICE_FINAL_VIEWS)/iqc_slice_slow.lib)

# $(call handoff_session,NAME,SETTINGS)
handoff_session = $(2) $(ROUTER) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	|| { tail -5 $(HANDOFF_LOGS)/$(1).log; exit 1; }

# $(call handoff_level,NAME,MACRO_LEFS,MACRO_LIBS,SDC,RUN)
define handoff_level
	cp $(HANDOFF_SIGNOFF)/$(5)/layout/final.v $(HANDOFF)/$(1)/$(1).v
	$(call handoff_session,$(1)_pg,HANDOFF_DEF=$(HANDOFF_SIGNOFF)/$(5)/layout/final.def \
	  HANDOFF_MACRO_LEFS="$(2)" HANDOFF_PG_NETLIST=$(HANDOFF)/$(1)/$(1).pg.v)
	grep -q 'TAPCELL_ASAP7' $(HANDOFF)/$(1)/$(1).pg.v && grep -q 'FILLER\|DECAP' $(HANDOFF)/$(1)/$(1).pg.v \
	  || { echo "$(1).pg.v has no taps or fill"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/$(5)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,$(1)_$$mode,HANDOFF_DEF=$(HANDOFF_SIGNOFF)/$(5)/layout/final.def \
	    HANDOFF_MACRO_LEFS="$(2)" HANDOFF_MACRO_LIBS="$(3)" HANDOFF_SDC=$(4) HANDOFF_MODE=$$mode \
	    IQC_PERIOD=889 HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc); \
	  $(call handoff_session,$(1)_1200_$$mode,HANDOFF_DEF=$(HANDOFF_SIGNOFF)/$(5)/layout/final.def \
	    HANDOFF_MACRO_LEFS="$(2)" HANDOFF_MACRO_LIBS="$(3)" HANDOFF_SDC=$(4) HANDOFF_MODE=$$mode \
	    IQC_PERIOD=833 HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_1200_$$mode.sdc); \
	done
	grep -q 'create_clock.*-period 889' $(HANDOFF)/$(1)/$(1)_func.sdc \
	  && grep -q 'create_clock.*-period 833' $(HANDOFF)/$(1)/$(1)_1200_func.sdc \
	  || { echo "$(1): the func SDC of a grade has not its period"; exit 1; }
endef

# Every file of the set, with what it is. The check below fails on a file
# that is missing or not listed.
define HANDOFF_MANIFEST
Carpo-IQC hand-off set
======================

Release RELEASE, built by ``make handoff`` from commit COMMIT. ``SHA256SUMS`` holds the hash of
every file below. The integration notes and the test description explain how
the views are used and what they assume.

=================================================  ===========================================================
file                                               contents
=================================================  ===========================================================
``carpo_iqc/carpo_iqc.gds``                        layout of the block, the eight slices merged
``carpo_iqc/carpo_iqc.lef``                        block abstract: signal pins, M1 to M7 obstructed, supply
                                                   pins at the bumps on M9, M8 and M9 straps obstructed
``carpo_iqc/carpo_iqc_slow.lib``                   timing model of func at SS
``carpo_iqc/carpo_iqc_typical.lib``                timing model of func at TT
``carpo_iqc/carpo_iqc_fast.lib``                   timing model of func at FF
``carpo_iqc/carpo_iqc_shift_slow.lib``             timing model of shift at SS
``carpo_iqc/carpo_iqc_shift_typical.lib``          timing model of shift at TT
``carpo_iqc/carpo_iqc_shift_fast.lib``             timing model of shift at FF
``carpo_iqc/carpo_iqc_capture_slow.lib``           timing model of capture at SS
``carpo_iqc/carpo_iqc_capture_typical.lib``        timing model of capture at TT
``carpo_iqc/carpo_iqc_capture_fast.lib``           timing model of capture at FF
``carpo_iqc/carpo_iqc.v``                          logical netlist for simulation, ``iqc_slice`` as a module
``carpo_iqc/carpo_iqc.pg.v``                       physical netlist with supply pins, taps, fill, decaps and
                                                   tie cells, as LVS traced it
``carpo_iqc/carpo_iqc_SS.spef``                    parasitics of the top at SS
``carpo_iqc/carpo_iqc_TT.spef``                    parasitics of the top at TT
``carpo_iqc/carpo_iqc_FF.spef``                    parasitics of the top at FF
``carpo_iqc/carpo_iqc_func.sdc``                   constraints of func in the 1.125 GHz grade (889 ps), port
                                                   budgets resolved
``carpo_iqc/carpo_iqc_shift.sdc``                  constraints of shift, port budgets resolved
``carpo_iqc/carpo_iqc_capture.sdc``                constraints of capture, port budgets resolved
``carpo_iqc/carpo_iqc_mbist.sdc``                  constraints of mbist, port budgets resolved
``carpo_iqc/carpo_iqc_1200_func.sdc``              constraints of func in the 1.2 GHz grade (833 ps)
``carpo_iqc/carpo_iqc_1200_shift.sdc``             constraints of shift in the 1.2 GHz grade
``carpo_iqc/carpo_iqc_1200_capture.sdc``           constraints of capture in the 1.2 GHz grade
``carpo_iqc/carpo_iqc_1200_mbist.sdc``             constraints of mbist in the 1.2 GHz grade (833 ps)
``carpo_iqc/carpo_iqc_pin_order.csv``              north-edge pins from west to east, by bit plane
``carpo_iqc/carpo_iqc_scan_chains.txt``            chain description: ports, lengths, groups, lockups with
                                                   their places, capture pulse order, register order
``carpo_iqc/carpo_iqc_test.rst``                   test description: ATPG setup and memory BIST
``carpo_iqc/carpo_iqc_integration.rst``            integration notes
``iqc_slice/iqc_slice.gds``                        layout of the slice
``iqc_slice/iqc_slice.lef``                        slice abstract
``iqc_slice/iqc_slice_slow.lib``                   timing model of the slice at SS, scan and functional arcs
``iqc_slice/iqc_slice_typical.lib``                timing model of the slice at TT
``iqc_slice/iqc_slice_fast.lib``                   timing model of the slice at FF
``iqc_slice/iqc_slice.v``                          logical netlist of the slice
``iqc_slice/iqc_slice.pg.v``                       physical netlist of the slice
``iqc_slice/iqc_slice_SS.spef``                    parasitics of the slice at SS
``iqc_slice/iqc_slice_TT.spef``                    parasitics of the slice at TT
``iqc_slice/iqc_slice_FF.spef``                    parasitics of the slice at FF
``iqc_slice/iqc_slice_func.sdc``                   constraints of the slice in func
``iqc_slice/iqc_slice_shift.sdc``                  constraints of the slice in shift
``iqc_slice/iqc_slice_capture.sdc``                constraints of the slice in capture
``iqc_slice/iqc_slice_mbist.sdc``                  constraints of the slice in mbist
``iqc_slice/iqc_slice_1200_func.sdc``              constraints of the slice in func, 1.2 GHz grade
``iqc_slice/iqc_slice_1200_shift.sdc``             constraints of the slice in shift, 1.2 GHz grade
``iqc_slice/iqc_slice_1200_capture.sdc``           constraints of the slice in capture, 1.2 GHz grade
``iqc_slice/iqc_slice_1200_mbist.sdc``             constraints of the slice in mbist, 1.2 GHz grade
=================================================  ===========================================================
endef
export HANDOFF_MANIFEST

# The manifest must list exactly the files of the set.
define check_manifest
	cd $(1) && find . -type f ! -name MANIFEST.rst ! -name SHA256SUMS | sed 's|^\./||' | sort > $(abspath $(2))
	grep -o '^``[^`]*``' $(1)/MANIFEST.rst | tr -d '`' | sort | diff - $(2) \
	  || { echo "MANIFEST.rst and the files in $(1) differ"; exit 1; }
endef

handoff: views-final-slice views-top
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/iqc_slice $(HANDOFF)/carpo_iqc $(HANDOFF_LOGS)

# SLICE
	cp $(SLICE)/final.gds $(HANDOFF)/iqc_slice/iqc_slice.gds
	cp $(SLICE_FINAL_VIEWS)/iqc_slice.lef $(SLICE_FINAL_VIEWS)/iqc_slice_*.lib $(HANDOFF)/iqc_slice/
	$(call handoff_level,iqc_slice,$(SRAM_LEF),$(SRAM_LIB),$(SLICE_SDC),iqc_slice)

# TOP
	cp $(TOP)/final.gds $(HANDOFF)/carpo_iqc/carpo_iqc.gds
	cp $(TOP_VIEWS)/carpo_iqc.lef $(TOP_VIEW_LIBS) $(HANDOFF)/carpo_iqc/
	$(call handoff_level,carpo_iqc,$(SLICE_VIEW_LEF),$(SLICE_VIEW_LIB),$(TOP_SDC),carpo_iqc)
	! grep -nE '^[[:space:]]*source[[:space:]]|/opt/' $(HANDOFF)/*/*.sdc

# CHAINS AND NOTES
	cmp $(HANDOFF_SCAN)/input/top.v $(HANDOFF)/carpo_iqc/carpo_iqc.v
	cmp $(HANDOFF_SCAN)/input/slice.v $(HANDOFF)/iqc_slice/iqc_slice.v
	python3 scripts/chain_description.py --def $(TOP)/final.def --top $(HANDOFF_SCAN)/input/top.v \
	  --slice $(HANDOFF_SCAN)/input/slice.v --trace $(HANDOFF_SCAN)/trace.txt --shift-log $(HANDOFF_SCAN)/sim.log \
	  --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --sram tb/models/fakeram7_64x256.sv \
	  --output $(HANDOFF)/carpo_iqc/carpo_iqc_scan_chains.txt
	cp flow/pin_order.csv $(HANDOFF)/carpo_iqc/carpo_iqc_pin_order.csv
	cp doc/test.rst $(HANDOFF)/carpo_iqc/carpo_iqc_test.rst
	cp doc/integration.rst $(HANDOFF)/carpo_iqc/carpo_iqc_integration.rst

# MANIFEST AND HASHES
	commit="$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with changes not committed')"; \
	printf '%s\n' "$$HANDOFF_MANIFEST" | sed "s/COMMIT/$$commit/; s/RELEASE/$(RELEASE)/" > $(HANDOFF)/MANIFEST.rst
	$(call check_manifest,$(HANDOFF),$(HANDOFF_LOGS)/files.txt)
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sed 's|^\./||' | sort | xargs sha256sum > SHA256SUMS
	wc -l < $(HANDOFF)/SHA256SUMS

# The description must fail on a trace, a shift run or a layout that does not
# match the netlists.
CHAIN_TEST_OUT ?= build/checks/chain_description_test
.PHONY: chain-description-test
chain-description-test:
	tests/chain_description/run.sh $(TOP)/final.def $(HANDOFF_SCAN)/input/top.v $(HANDOFF_SCAN)/input/slice.v \
	  $(HANDOFF_SCAN)/trace.txt $(HANDOFF_SCAN)/sim.log $(CHAIN_TEST_OUT)
