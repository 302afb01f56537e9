set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[info exists ::env(POWER_LIBS)]} {
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(POWER_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# The workload's toggle densities (per second) and duties by pin and port
# name, as a sign-off run's activity file lists them. Pins that a later
# layout added or renamed take what the timer propagates to them.
set_cmd_units -time ns
set activity {}
set handle [open $::env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity $name [list $density $duty]
  }
}
close $handle
if {[dict size $activity] == 0} {
  error "no activity read from $::env(POWER_ACTIVITY)"
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
puts "activity: $annotated of [dict size $activity] names annotated"

# POWER
report_power
