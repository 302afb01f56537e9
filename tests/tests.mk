# SCAN, RESET AND MBIST SIMULATION
# The netlist variables default to the placed netlists. Give the routed ones
# on the command line, for example TEST_TOP_NETLIST=build/carpo_iqc/final.v.
TEST_TOP_NETLIST ?= build/carpo_iqc/place.v
TEST_SLICE_NETLIST ?= build/iqc_slice/place.v
TEST_OUT ?= build/dft

.PHONY: scan-sim reset-sim reset-sim-netlist mbist-sim
scan-sim: $(TEST_TOP_NETLIST) $(TEST_SLICE_NETLIST)
	THREADS=$(THREADS) tests/scan/run.sh $(TEST_TOP_NETLIST) $(TEST_SLICE_NETLIST) $(TEST_OUT)/scan

reset-sim:
	THREADS=$(THREADS) tests/reset/run.sh -o $(TEST_OUT)/reset

reset-sim-netlist: $(TEST_TOP_NETLIST) $(TEST_SLICE_NETLIST)
	THREADS=$(THREADS) tests/reset/run.sh -o $(TEST_OUT)/reset_netlist \
	  --netlist $(TEST_TOP_NETLIST) $(TEST_SLICE_NETLIST)

mbist-sim: $(TEST_TOP_NETLIST) $(TEST_SLICE_NETLIST)
	THREADS=$(THREADS) tests/mbist/run.sh $(TEST_TOP_NETLIST) $(TEST_SLICE_NETLIST) $(TEST_OUT)/mbist
