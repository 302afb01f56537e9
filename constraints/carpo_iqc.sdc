# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift capture mbist}} {
  error "SIGNOFF_MODE is $mode, and must be func, shift, capture or mbist"
}

# The layout flow may leave test_mode and scan_en free, so that one run
# repairs the functional paths and the shift paths through the lockups.
set test_pins_free 0
if {[info exists ::env(IQC_TEST_PINS_FREE)]} {
  set test_pins_free $::env(IQC_TEST_PINS_FREE)
}
if {[info exists ::IQC_TEST_PINS_FREE]} {
  set test_pins_free $::IQC_TEST_PINS_FREE
}
set scan_clocks [expr {$test_pins_free || $mode in {shift capture}}]
set core_clocks [expr {$test_pins_free || $mode in {func mbist}}]

# CORE PERIOD
# One layout serves two speed grades: 889 ps at SS (1.125 GHz, the
# specification's limits) and 833 ps (1.2 GHz, the grade of release 1.3).
# IQC_PERIOD picks one, as an environment or Tcl variable, as sign-off's
# mode variables set it; without it the period is 889 ps. The functional
# port budgets, the one-period bounds on the resets and the tck-to-clk
# bound follow it, as said where each is set.
set period 889
if {[info exists ::env(IQC_PERIOD)]} {
  set period $::env(IQC_PERIOD)
}
if {[info exists ::IQC_PERIOD]} {
  set period $::IQC_PERIOD
}
if {$period ni {889 833}} {
  error "IQC_PERIOD is $period, and must be 889 or 833"
}

# CLOCKS
if {$core_clocks} {
  create_clock -name clk -period $period [get_ports clk]
  set_clock_uncertainty -setup 27 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
}

# The four scan clocks are staggered by 1 ns so that each phase group
# switches on its own edge. Through the group clock muxes each one reaches
# the same tree that carries clk in the other modes.
if {$scan_clocks} {
  foreach group {0 1 2 3} {
    set rise [expr {1000 * $group}]
    create_clock -name scan_clk$group -period 4000 -waveform [list $rise [expr {$rise + 2000}]] [get_ports scan_clk$group]
  }
  set_clock_uncertainty -setup 120 [get_clocks scan_clk*]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk*]
}

create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 120 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

if {$test_pins_free} {
  # Each group mux passes either clk or its scan clock, never both at once
  set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk*]
}

# CASE ANALYSIS
if {!$test_pins_free && $scan_clocks} {
  # Test mode selects the scan clocks in every group mux, so clk reaches no register
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports clk]
  if {$mode eq "shift"} {
    # Scan enable high holds every flop on its chain for shifting
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # Scan enable low lets the flops capture functional data
    set_case_analysis 0 [get_ports scan_en]
  }
} elseif {!$test_pins_free} {
  # The group muxes pass clk and scan is idle, so the scan clocks reach nothing
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
  # Scan data is ignored while scan enable is low
  set_case_analysis 0 [get_ports scan_in*]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set sample_inputs [get_ports {in_valid in_i[*] in_q[*]}]
set sample_outputs [get_ports {out_valid out_i[*] out_q[*]}]
set packet_inputs [get_ports {pkt_in_valid pkt_in_last pkt_in_data[*] pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_last pkt_out_data[*]}]

set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 5000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# The functional budgets are the specification's at 889 ps: samples in
# 400 ps, samples out 360 ps, packets 490 ps. The ADC interface, the
# equalizer and the sequencer close on the same clock, so at another period
# each scales with it: at 833 ps, 375, 337 and 459 ps.
set sample_in_budget [expr {round(400.0 * $period / 889)}]
set sample_out_budget [expr {round(360.0 * $period / 889)}]
set packet_budget [expr {round(490.0 * $period / 889)}]
if {$core_clocks} {
  set core [at_mean_arrival clk]
  set_input_delay {*}$core -max $sample_in_budget $sample_inputs
  set_input_delay {*}$core -min 0 $sample_inputs
  set_output_delay {*}$core -max $sample_out_budget $sample_outputs
  set_output_delay {*}$core -min 0 $sample_outputs
  set_input_delay {*}$core -max $packet_budget $packet_inputs
  set_input_delay {*}$core -min 0 $packet_inputs
  if {$test_pins_free} {
    # Flow and sign-off both count from the register nearest the mean arrival
    # of group 0's tree, which also clocks the input registers. A shift of the
    # whole tree between the flow's estimate and the extracted wires moves the
    # reference with the inputs; what is left is how far each input register
    # moves against the mean, -2.8 to +9.2 ps at FF on the routed top, so the
    # flow asks 10 ps more hold of the inputs.
    set_input_delay {*}$core -min -10 [get_ports {in_valid in_i[*] in_q[*] pkt_in_valid pkt_in_last pkt_in_data[*] pkt_out_ready}]
  }
  set_output_delay {*}$core -max $packet_budget $packet_outputs
  set_output_delay {*}$core -min 0 $packet_outputs
}

# In test mode every port gets a quarter of the scan period outside. The
# chains end in group 3, so scan_out counts from scan_clk3 and everything
# else from the group 0 clock of the top's own registers.
if {$scan_clocks} {
  set first_group [at_mean_arrival scan_clk0]
  if {$test_pins_free} {
    set test_inputs [get_ports {scan_in[*]}]
  } else {
    set test_inputs [get_ports {rst_n scan_in[*]}]
  }
  foreach ports [list $sample_inputs $packet_inputs $test_inputs] {
    set_input_delay {*}$first_group -max 1000 -add_delay $ports
    set_input_delay {*}$first_group -min 0 -add_delay $ports
  }
  # The asynchronous reset gates out_valid, pkt_in_ready and pkt_out_valid.
  # In the layout flow these three keep only their functional budgets, so
  # that the flow times rst_n into them against the functional bound that
  # sign-off applies in func (the period less the port's budget). With the
  # 1 ns test budget as well, those paths would have to arrive before the
  # clock edge. Sign-off's capture mode still times them against the test
  # budget.
  set test_outputs_here [list $sample_outputs $packet_outputs]
  if {$test_pins_free} {
    set test_outputs_here [list [get_ports {out_i[*] out_q[*]}] [get_ports {pkt_out_last pkt_out_data[*]}]]
  }
  foreach ports $test_outputs_here {
    set_output_delay {*}$first_group -max 1000 -add_delay $ports
    set_output_delay {*}$first_group -min 0 -add_delay $ports
  }
  if {$test_pins_free} {
    # rst_n keeps its one-period bound in the layout flow, so it gets only
    # the early end of its test-mode budget, for hold repair on the scan
    # clocks, and so do the three outputs that it gates
    set_input_delay {*}$first_group -min 0 [get_ports rst_n]
    set_output_delay {*}$first_group -min 0 -add_delay [get_ports {out_valid pkt_in_ready pkt_out_valid}]
  }
  set last_group [at_mean_arrival scan_clk3]
  set_output_delay {*}$last_group -max 1000 [get_ports scan_out*]
  set_output_delay {*}$last_group -min 0 [get_ports scan_out*]
}

# TEST CONTROLS IN THE FLOW
# Sign-off holds test_mode and scan_en by case analysis in every mode.
if {$test_pins_free} {
  # The tester changes test_mode and scan_en only while the scan clocks are
  # stopped, a scan period or more ahead of the next pulse, so the layout
  # flow bounds their wires to half that period instead of timing them to
  # one group's edge
  set_max_delay 2000 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
  # No hold check on them, for the same reason
  set_false_path -hold -from [get_ports {test_mode scan_en}]
  # The group muxes' select is test_mode, which never switches under a running clock
  set_disable_inferred_clock_gating [get_cells u_clock_mux*.u_cell]
}

# TAP CROSSINGS
set tap_peers {}
if {$core_clocks} {
  lappend tap_peers clk
}
if {$scan_clocks} {
  lappend tap_peers scan_clk0
}

# tck is asynchronous to the core clock. MBIST select and start enter the
# core through two-flop synchronisers, and done returns through one on tck,
# while the fail flags are read only after done. Each crossing's wire is
# bounded to one core period of the grade in hand, so that a level settles
# within one sampling period of its synchroniser. In test mode the same
# registers run on scan_clk0.
foreach peer $tap_peers {
  set_max_delay $period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $peer]
  set_max_delay $period -ignore_clock_latency -from [get_clocks $peer] -to [get_clocks tck]
  # No hold check across the asynchronous boundary, since the synchronisers accept any arrival
  set_false_path -hold -from [get_clocks tck] -to [get_clocks $peer]
  set_false_path -hold -from [get_clocks $peer] -to [get_clocks tck]
}

# The TAP samples the MBIST fail flags on the same tck edges as done and reads
# them only with done high. The flags stand still for a core cycle on either
# side of done, so the two must reach the TAP's first stages less than a cycle
# apart, and both wires are bounded to half a period.
if {$core_clocks} {
  set_max_delay [expr {$period / 2.0}] -ignore_clock_latency \
    -from [get_cells {u_test_sync.mbist_done* u_test_sync.mbist_fail*}] -to [get_clocks tck]
}

# RESETS
# trst_n clears every TAP register asynchronously in every mode. Its wire is
# bounded, and removal is not checked because TMS is held high at its release,
# where every TAP register reloads its reset value. The bound is one core
# period of the grade in hand.
set_max_delay $period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Outside test mode rst_n clears the core's reset synchroniser
# asynchronously, so it is bounded in the same way, to one core period. In
# test mode the synchroniser is bypassed and rst_n is timed above as a
# clocked input.
if {$core_clocks} {
  set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
}
if {$core_clocks && !$test_pins_free} {
  # Its release is taken through the synchroniser, so removal is not checked
  set_false_path -hold -from [get_ports rst_n]
}
if {$scan_clocks} {
  # In test mode the synchroniser's two stages feed only the unselected side
  # of the bypass mux, so their release against scan_clk0 is never observed
  set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.u_stage1/RESETN u_reset_sync.u_stage2/SETN}]
}
