# Bound on crosstalk for the worst paths of a level in func: the extraction's
# coupling capacitance is read with a Miller factor (XTALK_FACTOR, 0 to 2)
# in place of the grounded reading of sign-off, and the worst XTALK_COUNT
# endpoints are listed with their slack. One corner and factor a session.
#
# XTALK_CORNER (SS or FF), XTALK_DELAY (max or min), XTALK_FACTOR, XTALK_ODB,
# XTALK_SPEF, XTALK_SDC, XTALK_LIBS (macro views), XTALK_COUNT, XTALK_OUT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}VT_$::env(XTALK_CORNER)_nldm_$date.lib
    if {![file exists $lib]} {
      append lib .gz
    }
    read_liberty $lib
  }
}
foreach lib $::env(XTALK_LIBS) {
  read_liberty $lib
}
read_db $::env(XTALK_ODB)
read_spef -coupling_reduction_factor $::env(XTALK_FACTOR) $::env(XTALK_SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)
set_propagated_clock [all_clocks]

# WORST ENDPOINTS
set paths [find_timing_paths -path_delay $::env(XTALK_DELAY) -group_path_count $::env(XTALK_COUNT) \
  -endpoint_path_count 1 -sort_by_slack]
set out [open $::env(XTALK_OUT) w]
foreach path $paths {
  puts $out "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
}
close $out
puts "[llength $paths] endpoints written to $::env(XTALK_OUT)"
