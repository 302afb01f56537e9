# SYNTHESIS
# $(SYNTH) TOP NETLIST SDC STAGES FILELIST [BLACKBOX..]
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
ROUTER_EXE = $(shell command -v laypnr)
ROUTER = $(ROUTER_EXE) -no_init -threads $(THREADS) -exit

# The stock flow, run on the router.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS)

# SIMULATION
SIMULATOR = poppy

# EQUIVALENCE
# $(EQUIV) TOP RTL_FILELIST NETLIST STAGES WORKDIR
EQUIV = tools/equiv.sh
