# LIBRARIES
# One corner a session, so that latencies of different corners do not mix.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}VT_$::env(TREE_CORNER)_nldm_$date.lib
    if {![file exists $lib]} {
      append lib .gz
    }
    read_liberty $lib
  }
}
read_liberty $::env(TREE_SLICE_LIB)

read_db $::env(TREE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# CONSTRAINTS
# The functional mode, in which every group tree carries clk.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)]} {
  read_spef $::env(TREE_SPEF)
} else {
  estimate_parasitics -placement
}
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency

# GROUPS
# Each group's sinks are found by walking its tree down from the mux through
# the tree's buffers and inverters. A slice's registers see the arrival at its
# clock pin plus its own tree's latency, from its view.
proc latest_rise {pin} {
  with_output_to_variable text {report_arrival [get_pins $pin]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    return ""
  }
  return $arrival
}

set block [ord::get_db_block]
foreach group {0 1 2 3} {
  set nets [list [[[$block findInst u_clock_mux$group.u_cell] findITerm Y] getNet]]
  set registers {}
  set slices {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$master eq "iqc_slice"} {
        lappend slices $pin
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend registers $pin
      }
    }
  }
  set arrivals {}
  foreach pin $registers {
    set arrival [latest_rise $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    utl::info FLW 102 [format "group %d: %d registers at %.1f to %.1f ps, mean %.1f" $group \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  }
  foreach pin $slices {
    utl::info FLW 103 [format "group %d: %s at %.1f ps" $group $pin [latest_rise $pin]]
  }
}
