# LIBRARIES
# One corner a session, or the fast view takes the slow clock-to-output.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(VIEW_CORNER)
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
    if {![file exists $lib]} {
      append lib .gz
    }
    read_liberty $lib
  }
}
read_liberty $::env(VIEW_SLICE_LIB)

read_db $::env(ABSTRACT_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# TIMING VIEW
# The routed top is timed on its extracted wires through its own trees and
# the slices' views of the same corner.
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)

# ABSTRACT
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
