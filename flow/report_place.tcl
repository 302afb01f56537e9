set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[info exists ::env(PLACE_LIBS)]} {
  foreach lib $::env(PLACE_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(PLACE_ODB)
write_def $::env(PLACE_DEF)
write_verilog $::env(PLACE_NETLIST)

set block [ord::get_db_block]
set faults 0

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::warn FLW 30 "macro [$inst getName] leaves the die"
    incr faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 31 "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::warn FLW 32 "macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 33 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    utl::warn FLW 34 "grid of $net: $message"
    incr faults
  }
}

# TIMING
read_sdc $::env(PLACE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -unconstrained -path_delay max -group_path_count 1
report_worst_slack -max
report_wns
report_tns
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_design_area

if {$faults > 0} {
  utl::error FLW 35 "$faults placement faults"
}
