set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set result [open $out/result.tsv w]
proc emit {args} {
  puts $::result [join $args \t]
  flush $::result
}

# LIBRARIES
# One corner a session, so that latencies of different corners do not mix.
# The SRAM view exists at the typical corner only.
set lib_dir $::env(FLAT_LIB_DIR)
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
    if {![file exists $lib]} {
      append lib .gz
    }
    read_liberty $lib
  }
}
read_liberty $::env(FLAT_SRAM_LIB)

# NETLISTS
# The slice's gate netlist defines iqc_slice, which the top instantiates
# eight times, so the link keeps the hierarchy of both levels.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design carpo_iqc

# BLACK BOXES
# Physical cells without a timing view (taps) become empty boxes. Any box
# with a connected pin would hide a path, so each one is listed.
set empty 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set connected 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      incr connected
    }
  }
  $pins finish
  if {$connected} {
    emit black_box [get_full_name $inst] [get_name [$inst cell]] $connected
  } else {
    incr empty
  }
}
emit empty_boxes $empty

# PARASITICS
# A net that crosses a slice pin has its top part in the top's SPEF, up to
# the pin, and its slice part in the slice's, from the pin, so neither file
# can give up its part, and the timer joins both at the pin into one network.
# The top's file is read first, because OpenSTA adds a file read under an
# instance to the network of the net above the pin, while a top file read
# last replaces that network with its own part. The router joins them in
# either order. Each such net's wire load is checked against both files.
set slices [lsort [lmap slice [get_cells u_slice*] {get_name $slice}]]
emit slices [llength $slices]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# BOUNDARY NETS
# A net joined to a slice port by an assignment does not list the slice pin,
# so each report is headed by the pin it was asked for and its top net.
file delete -force $out/boundary.rpt
foreach pin [get_pins -of_objects [get_cells u_slice*]] {
  set top_net [get_nets -of_objects $pin]
  set report [open $out/boundary.rpt a]
  puts $report "Pin [get_full_name $pin] [expr {[llength $top_net] ? [get_full_name $top_net] : {-}}]"
  close $report
  report_net -digits 6 [get_full_name $pin] >> $out/boundary.rpt
}

# CONSTRAINTS
# These were written by the top's budget session of this mode and corner, so
# every port budget already names its reference pin.
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The slice's sign-off gives the typical-only SRAM view twice the margin, and
# the flat view keeps that, because the top's constraints do not name the SRAMs.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# WORST PATHS
proc describe {end} {
  list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $out/hold.rpt
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack]
  if {[llength $ends]} {
    emit worst $side {*}[describe [lindex $ends 0]]
  } else {
    emit worst $side none
  }
  set failing {}
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} {
      dict set failing [get_full_name [get_property $end endpoint]] 1
    }
  }
  emit violators $side [dict size $failing]
}

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt

# CROSSINGS
# In test mode each phase group runs on its own scan clock, and a crossing is
# any path from one group's clock to another's. Outside test mode the crossings
# are the paths between the top's registers and the slices' registers.
proc crossing {label from to} {
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -from $from -to $to -sort_by_slack]
    if {[llength $ends]} {
      emit crossing $side $label {*}[describe [lindex $ends 0]]
    } else {
      emit crossing $side $label none
    }
  }
}

if {$mode in {shift capture}} {
  foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
      if {$launch != $capture} {
        crossing scan_clk$launch>scan_clk$capture [get_clocks scan_clk$launch] [get_clocks scan_clk$capture]
      }
    }
  }
  set lockups [get_cells u_lockup_c*]
  emit lockups [llength $lockups]
  crossing registers>lockups [all_registers] $lockups
  crossing lockups>registers $lockups [all_registers]
} else {
  set top_registers {}
  set slice_registers {}
  foreach register [all_registers] {
    if {[string match u_slice* [get_full_name $register]]} {
      lappend slice_registers $register
    } else {
      lappend top_registers $register
    }
  }
  emit registers [llength $top_registers] [llength $slice_registers]
  crossing top>slice $top_registers $slice_registers
  crossing slice>top $slice_registers $top_registers

  # RESET GATES
  # rst_n reaches out_valid, pkt_out_valid and pkt_in_ready through the reset
  # synchroniser's asynchronous set, an arc that the timer leaves out unless
  # preset and clear arcs are enabled, so they are enabled for these paths.
  set ::sta_preset_clear_arcs_enabled 1
  foreach port {out_valid pkt_out_valid pkt_in_ready} {
    set ends [find_timing_paths -path_delay max -from [get_ports rst_n] \
      -through [get_pins u_reset_sync.u_stage2/QN] -to [get_ports $port] -sort_by_slack]
    if {[llength $ends]} {
      emit reset_gate $port {*}[describe [lindex $ends 0]]
    } else {
      emit reset_gate $port none
    }
  }
  report_checks -path_delay max -from [get_ports rst_n] -through [get_pins u_reset_sync.u_stage2/QN] \
    -to [get_ports {out_valid pkt_out_valid pkt_in_ready}] -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $out/reset_gates.rpt
  set ::sta_preset_clear_arcs_enabled 0
}

emit done
close $result
