# Hold on the nets from the slices' sample and moment outputs into the top's
# registers: the worst min path through every such slice pin, with its
# clocks expanded, on a routed top and its extracted wires, one corner a
# session. scripts/slice_output_hold.py sums the reports up.
#
# HOLD_CORNER (SS or FF), HOLD_SLICE_LIB, HOLD_ODB, HOLD_SPEF, HOLD_SDC,
# HOLD_OUT (a folder)
# With HOLD_TWO_CORNERS=1 both corners are loaded as the layout flow loads
# them, the slow one first, and the fast one is reported, to compare with a
# session of the fast corner alone. HOLD_SLOW_SLICE_LIB is then the slice's
# slow view.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc kit_libs {corner} {
  global lib_dir
  set libs {}
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set lib $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
      if {![file exists $lib]} {
        append lib .gz
      }
      lappend libs $lib
    }
  }
  return $libs
}
set two [expr {[info exists ::env(HOLD_TWO_CORNERS)] && $::env(HOLD_TWO_CORNERS)}]
if {$two} {
  define_corners slow fast
  foreach lib [concat [kit_libs SS] $::env(HOLD_SLOW_SLICE_LIB)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [kit_libs FF] $::env(HOLD_SLICE_LIB)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat [kit_libs $::env(HOLD_CORNER)] $::env(HOLD_SLICE_LIB)] {
    read_liberty $lib
  }
}
read_db $::env(HOLD_ODB)
if {$two} {
  read_spef -corner slow $::env(HOLD_SPEF)
  read_spef -corner fast $::env(HOLD_SPEF)
} else {
  read_spef $::env(HOLD_SPEF)
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

file mkdir $::env(HOLD_OUT)
foreach slice {0 1 2 3 4 5 6 7} {
  foreach {kind pattern} {samples {cor_i[*] cor_q[*] cor_valid} moments {mom_data[*] mom_index[*] mom_valid}} {
    set pins [get_pins -quiet [lmap name $pattern {string cat u_slice$slice/$name}]]
    if {[llength $pins] == 0} {
      error "no pins $pattern on u_slice$slice"
    }
    set out [open $::env(HOLD_OUT)/slice${slice}_$kind.rpt w]
    foreach pin $pins {
      with_output_to_variable text {
        report_checks -path_delay min -through $pin -format full_clock_expanded -digits 2 {*}[expr {$two ? {-corner fast} : {}}]
      }
      puts $out $text
    }
    close $out
  }
}
puts "slice output hold reports written to $::env(HOLD_OUT)"
