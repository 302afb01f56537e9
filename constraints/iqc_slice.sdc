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
set scan_mode [expr {$mode in {shift capture}}]

# The layout flow leaves test_mode and scan_en free so that shift paths get
# hold repair, and timing views are written without the input drivers.
set test_pins_free 0
set port_drivers 1
foreach {name knob} {IQC_TEST_PINS_FREE test_pins_free IQC_PORT_DRIVERS port_drivers} {
  if {[info exists ::env($name)]} {
    set $knob $::env($name)
  }
  if {[info exists ::$name]} {
    set $knob [set ::$name]
  }
}

# CORE PERIOD
# One layout serves two speed grades: 889 ps at SS (1.125 GHz, the
# specification's limits) and 833 ps (1.2 GHz, the grade of release 1.3).
# IQC_PERIOD picks one, as an environment or Tcl variable, as sign-off's
# mode variables set it; without it the period is 889 ps. Every bound below
# that follows the period is derived from it.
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

# CLOCK
# The slice has one clock pin. The top feeds it with the core clock, or in
# test mode with its phase group's scan clock.
if {!$scan_mode} {
  create_clock -name clk -period $period [get_ports clk]
  set_clock_uncertainty -setup 27 [get_clocks clk]
} else {
  create_clock -name clk -period 4000 [get_ports clk]
  set_clock_uncertainty -setup 120 [get_clocks clk]
}
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
if {!$test_pins_free} {
  if {$scan_mode} {
    # Test mode bypasses the SRAMs and stops their clock gates
    set_case_analysis 1 [get_ports test_mode]
    if {$mode eq "shift"} {
      # Scan enable high holds every flop on its chain for shifting
      set_case_analysis 1 [get_ports scan_en]
    } else {
      # Scan enable low lets the flops capture functional data
      set_case_analysis 0 [get_ports scan_en]
    }
  } else {
    # Functional operation with scan idle. The MBIST select stays free: it
    # may change while samples flow, so its input register is timed.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# DRIVERS AND LOADS
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM view exists at the typical corner only, so it gets twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# PORT BUDGETS
# Every slice port is registered inside the slice, and the top registers
# each one again in the band beside the slice, so a top-to-slice path is
# clock-to-output, a wire of at most 40 um across the channel and a setup.
# Of the 862 ps that the 889 ps period leaves after setup uncertainty, the
# outside gets 450 ps: about 60 ps clock-to-output, 150 ps of buffered wire,
# 50 ps of tree skew between the levels and the rest as margin. The slice
# keeps 412 ps for its own pin-to-register wire. At another period the split
# keeps the same proportion of what is left after uncertainty: at 833 ps,
# 421 ps of the 806 ps outside and 385 ps inside. In test mode a later
# phase group captures 1 ns after an earlier one launches, and the same
# split gives the outside 1 ns of the 4 ns period in both grades.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {$scan_mode ? 1000 : round(450.0 * ($period - 27) / 862)}]

set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set coef_inputs [get_ports {coef_valid coef_index[*] coef_value[*] coef_commit coef_block_end coef_window[*]}]
set control_inputs [get_ports {rst_n bist_mode bist_start scan_in[*]}]
set sample_outputs [get_ports {cor_valid cor_i[*] cor_q[*]}]
set moment_outputs [get_ports {mom_valid mom_index[*] mom_data[*]}]
set test_outputs [get_ports {bist_done bist_fail[*] scan_out[*]}]
foreach ports [list $sample_inputs $coef_inputs $control_inputs] {
  set_input_delay {*}$core -max $outside $ports
  set_input_delay {*}$core -min 0 $ports
}
foreach ports [list $sample_outputs $moment_outputs $test_outputs] {
  set_output_delay {*}$core -max $outside $ports
  set_output_delay {*}$core -min 0 $ports
}

# Left free for the flow, test_mode and scan_en change only while the
# clocks are stopped, so they get the whole period.
if {$test_pins_free} {
  set_input_delay {*}$core -max 0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
}
