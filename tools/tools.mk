# SYNTHESIS
# $(SYNTH) TOP NETLIST SDC STAGES FILELIST [BLACKBOX..]
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
ROUTER_EXE = $(shell command -v laypnr)
ROUTER = $(ROUTER_EXE) -no_init -threads $(THREADS) -exit

# The stock flow, run on the router. Each stage names its own thread count.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(ROUTER_EXE)

# Settings of the router's own, which the top's floorplan step sources and
# the database keeps
ROUTER_SETTINGS = tools/router_settings.tcl

# The router's tree builder spends skew on timing unless a bound stops it, and
# aims the slew at the registers' clock pins by an option of its own.
# $(call TREE_LIMITS,SKEW_PS,SINK_SLEW_PS)
TREE_LIMITS = -max_skew $(1) -max_sink_slew $(2)

# The router's extraction with one neighbour track of context came within 2%
# of sign-off's wire capacitance on the routed top, against 9% over without.
ROUTER_EXTRACT_ARGS = -context_depth 1

# SIMULATION
SIMULATOR = poppy

# EQUIVALENCE
# $(EQUIV) TOP RTL_FILELIST NETLIST STAGES WORKDIR
EQUIV = tools/equiv.sh
